Run 011: sign-off of the derivative amberjack_meq_t12
=====================================================

``make signoff SIGNOFF_LEVELS=amberjack_meq_t12 RECORD=1`` on the layout
built by the flow of commit f07062f (the 29% SLVT placement of run 010,
with the ECO's second port buffer pass). The sign-off command gave:

.. code-block:: text

   SIGNOFF PASS amberjack_meq_t12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_symbol=16 synth_cells=87962 die_area_um2=22870 core_area_um2=21557
            cell_area_um2=13665 power_mw=100.16 period_ns=0.66665 setup_slack_ns=0.013261 hold_slack_ns=0.00643

Its figures were written to ``runs/signoff.csv`` as the rows of
``amberjack_meq_t12``, beside the unchanged rows of ``amberjack_meq``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq`` (run 007)
     - ``amberjack_meq_t12``
   * - setup at SS, hold at FF
     - +9.7 ps, +6.3 ps
     - +13.3 ps, +6.4 ps
   * - cells synthesized, placed, at the end
     - 79,224, 82,519, 85,978
     - 87,962, 91,973, 95,416
   * - cell area, utilization at the end
     - 12,280 um2, 70.8%
     - 13,665 um2, 70.7%
   * - SLVT
     - 24.9%
     - 26.9%
   * - power at TT, of which memories
     - 86.9 mW, 31.1 mW
     - 100.2 mW, 36.4 mW
   * - static drop VDD, VSS
     - 1.26%, 1.37%
     - 0.92%, 0.88%
   * - hold cells
     - 1,494
     - 1,681
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - RTL comparison points on random simulation
     - 2,052 of 33,793
     - 2,476 of 38,351

The own checks ran in the same command, each in turn:

.. code-block:: text

   layout           exit 0 after 8 s
   signoff          exit 0 after 2580 s
   equiv            exit 0 after 103 s
   scan-sim         exit 0 after 5 s
   xcheck           exit 0 after 3 s
   vt-share         exit 0 after 1 s
   route-check      exit 0 after 25 s
   clock-report     exit 0 after 61 s
   enable-report    exit 0 after 21 s
   final-floorplan  exit 0 after 18 s
   views-check      exit 2 after 7 s
   hold-report      exit 0 after 17 s
   path-report      exit 0 after 27 s
   make signoff     exit 1 after 2876 s

Both netlists were proved equivalent to the RTL, the eight chains shifted
(seven of 1,736 or 1,737 flip-flops on ``clk``, one of 66 on ``aclk``), and
the floorplan check passed on the finished DEF with the chains as stitched
after the tree.

The views check failed on one port:

.. code-block:: text

   FAIL  s_axi_rready     input  setup    518.8 /    515.2  hold   -147.3 /   -147.3  (differ by 3.6)
   FAILED: 1 port(s) or corner(s) out of 3.0 ps

The other 19 ports agree within 1.0 ps at both corners. ``s_axi_rready``
reaches 30 registers of the register file. The model's setup check for the
port (a constraint of 168.11 ps at zero slews) lies between the block's
worst register, ``request_strobe[1]`` at +518.8 ps, and the port's latest
arrival against its earliest required time over all 30 registers
(+514.0 ps), so the model joins the worst arrival with an earlier required
time than the same register's. The same port differed by 2.0 ps for
``amberjack_meq`` (run 008). The check stands as it is and fails for this
level. In the same command its LEF part did not run, because the recipe
stopped at the port comparison; run by hand on this layout it passed (418
pins, ten bands), and ``make views-check`` now runs both parts.

The mutation draw of this level left six survivors. Each was read against
the RTL and applied by hand to a copy of it. With the unchanged testbench
all twelve runs pass on every one, and a scratch bench that drives random
legal traffic (sample pairs with irregular timing, enable gaps of 0 to 40%,
every register with random strobes and ready signals, random ``rst_n`` and
``aresetn`` pulses, zero and random start states) gave outputs equal to the
clean RTL's in every cycle of six runs of 200,000 cycles for each mutant.
The same bench found two nearby faults within 8,000 cycles (the address
fault on bit 2, the extra lane writes to word 1). This is simulation, not a
proof, and the testbench was left as it is.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no output changes
   * - 11
     - ``meq_sram_sp.sv`` line 21, address bit 3 of stream 2's sample memory stuck at 1
     - the ring folds onto 16 words, and at ``TAPS = 12`` the design reads
       only ages 1 to 7, never two addresses 8 apart
   * - 18
     - ``meq_regs.sv`` line 133, ``request_write`` not loaded on an accepted access
     - it is read only before the next ``aclk`` edge, when every request
       finishes, and still holds its value then
   * - 27
     - ``meq_sched.sv`` line 101, the stopped frame count 29 instead of 31
     - the frame count only forms sample memory addresses, all moved alike in
       a ring that init clears after every reset
   * - 29, 108
     - ``meq_lane.sv`` line 176, ``write_valid`` of lanes 3 and 7 stuck at 1
     - the extra writes fall in reset, which init overwrites, or on word 0
       before its normal write-back
   * - 110
     - ``meq_regs.sv`` line 281, bit 19 of the symbol counter stuck at 0
     - observable only after 524,288 symbols, about 150 s of simulation
       against the 40 s of the twelve runs

Not run here: ``signoff run --release``, which the release covers.
