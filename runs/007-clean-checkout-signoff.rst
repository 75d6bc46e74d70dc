Run 007: make signoff from a clean checkout
===========================================

Commit dc7629f was cloned into an empty folder, with an empty build folder
and an empty home, and ``make signoff RECORD=1`` ran once: the flow from
synthesis to GDS and the hand-off views, the sign-off command with
``--record`` (the hold repair of run 006 moved the figures), and then every
own check of the project. Every step passed.

.. code-block:: text

   layout           exit 0 after 542 s
   signoff          exit 0 after 1953 s
   equiv            exit 0 after 79 s
   scan-sim         exit 0 after 4 s
   xcheck           exit 0 after 2 s
   vt-share         exit 0 after 1 s
   route-check      exit 0 after 17 s
   clock-report     exit 0 after 48 s
   enable-report    exit 0 after 18 s
   final-floorplan  exit 0 after 16 s
   views-check      exit 0 after 6 s
   hold-report      exit 0 after 15 s
   path-report      exit 0 after 26 s
   make signoff     exit 0 after 2727 s

The whole command took 45 minutes and the sign-off run 33, on 15 cores
with nothing else running.

Sign-off
--------

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
         note: the design's goal.claimed (16) is not judged; this run gives 16
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_symbol=16 synth_cells=79224 die_area_um2=20533 core_area_um2=19289
            cell_area_um2=12280 wire_length_um=5.0867e+05 power_mw=86.918 period_ns=0.66665
            setup_slack_ns=0.009697 hold_slack_ns=0.006318 timed_endpoints=45492 exceptions=10
            excepted_endpoints=32 max_delays_ns=6.3333
   SIGNOFF PASS amberjack_meq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both goals passed: ``bench_cycles_per_symbol`` 16 and ``die_area_um2``
20,533 against at most 20,540. Among the other checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +9.7 ps at SS, hold +6.3 ps at FF (the clk to aclk crossing
       of the register file)
   * - clocks
     - port registers within 9.4 ps of the mean arrival at SS (limit 33),
       clock slew at most 25.0 ps at TT (limit 60)
   * - power
     - 86.9 mW at TT on the workload: 31.1 mW memories (with the specified
       2.5 and 1.0 mW added), 8.7 mW clock, 2.1 mW leakage
   * - ir
     - VDD 1.26%, VSS 1.37% (9.6 mV), worst at the sample memory of
       stream 0
   * - coverage, mutants
     - 100% of 744 lines and 408 branches; 29 of 30 and 17 of 20 mutants
   * - rtl
     - 8,737 of 10,789 registers' next states proved; 2,052 of 33,793
       compare points rest on 64 random runs of 20,000 cycles
   * - gatesim
     - the 12 bench runs pass on the synthesized and the final netlist
   * - routing, drc, lvs
     - 0 router and 0 deck violations; the deck ran on 44 of the die's 216
       windows

The surviving mutants sit on the lines of run 004 (``meq_pll.sv`` line 86,
``meq_lane.sv`` lines 133, 159 and 162), judged equivalent by reading in
run 005 and not proved by the tool.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``equiv``
     - synthesized and final netlists EQUIVALENT to the RTL (exit 0)
   * - ``scan-sim``
     - 8 chains, 0 of 192 bits wrong in each
   * - ``xcheck``
     - no unknown control output after reset, RTL and gates
   * - ``vt-share``
     - SLVT 24.9% of 85,978 cells
   * - ``route-check``
     - setup +5.3 ps at SS, hold +8.0 ps at FF in the flow's timer, 0
       router violations, both supplies reach every pin
   * - ``clock-report``
     - ``clk`` skew 27.1 ps at SS and 25.1 ps at FF, mean insertion 223.0
       and 134.4 ps; ``aclk`` 1.4 ps before ``clk`` at SS; memory clocks from
       57.6 ps before to 1.8 ps after the registers' mean
   * - ``enable-report``
     - 383 endpoints (249 clock gate enables, 133 register inputs, 1 port);
       ``func`` setup +101.5 ps at SS, hold +14.7 ps at FF
   * - ``final-floorplan``
     - outline 174.42 x 117.72 um as fixed, 70.8% utilization, every chain
       matches its record
   * - ``views-check``
     - 20 ports at SS and FF agree with the timing models within 2.0 ps; the
       LEF matches the DEF (run 008)
   * - ``hold-report``
     - 1,494 hold cells (run 006)

Each of the new or changed checks was seen to fail on a bad input, in
scratch copies outside the repository:

- ``final-floorplan`` with the core width set to 170.154 um: ``FAIL die
  outline`` and ``FAIL core outline``; with the chain record of the
  placement on the finished layout: ``FAIL scan chain 0 matches its
  record`` for every chain.
- ``clock-report`` with the memory lead limit at 40 ps: ``FAIL``, lane 6's
  memory clock 57.5 ps before the registers at SS.
- ``enable-report`` with a slack limit of 20 ps: ``FAIL``, hold to register
  inputs 14.7 ps in both modes.
- ``views-check``: a model report with one slack moved by 10 ps, one with a
  port missing and one corner without its model each fail; a LEF with the
  width cut to 174.00 um, ``smp_data[0]`` on M3 and an M7 obstruction
  across the die fails four checks.

The scan shift simulation uses only the chains' lengths and inversions, so
it also passed with the chain record of the placement, whose order differs;
the order is held to the layout by the floorplan check.

Worst paths
-----------

``make path-report`` times the finished layout with its own extraction,
one corner a session. Its slacks are those of the flow's timer, which read
setup 4.4 ps under sign-off's and the clk to aclk hold paths about 7 ps over
it on this layout. Logic counts the cells between the launching register and
the capturing pin, without buffers and inverters (bufs).

.. code-block:: text

   == func, clk, setup paths at ss
      slack logic  bufs  from unit  to unit    start -> end
        5.3    20     2  lane7      lane7      update_error[1] -> u_ii[18]
        5.8    17     3  lane0      lane0      g_sample[0].fir_word[1] -> m_ii[20]
        6.7    15     1  tracker1   tracker1   d_q[1] -> e_i_level_q[11]
        7.0    17     4  lane8      lane8      update_error[1] -> u_qq[17]
        7.1    16     7  lane4      lane4      multiply_stream[1] -> m_ii[21]
        7.3    15     4  lane6      lane6      multiply_stream[1] -> m_qi[20]
        7.4    19     2  lane7      lane7      update_error[1] -> u_ii[16]
        7.4    16     7  lane4      lane4      multiply_stream[1] -> m_ii[20]
        7.4    17     4  lane8      lane8      update_error[1] -> u_qq[19]
        7.6    16     2  lane6      lane6      multiply_stream[1] -> m_ii[20]

Nine of the ten worst setup paths are the lanes' multipliers: the
multiply stage of the FIR (``m_*``) and of the tap update (``u_*``), each
a 12 by 10 bit product behind a four-way selection of the stream's sample,
in one cycle and 15 to 20 cells deep. They are limited by logic depth: their wires
are short, inside one lane, and no memory or port is on them. The tenth is
the phase tracker's error level (``e_i_level_q``), 15 cells from the
decision register. More margin would come first from the SLVT share,
which is 24.9% of the 32% allowed, on these paths alone, and then from
registering the selected sample one stage earlier, which changes the
frame schedule and would need the same review as the architecture.

.. code-block:: text

   == func, clk, hold paths at ff
      slack logic  bufs  from unit  to unit    start -> end
        8.0     0     0  lane7      lane7      g_sample[3].error_word[6] -> error_word[11]/SI
        8.0     0     0  lane3      lane3      g_sample[2].error_word[20] -> error_word[1]/SI
        8.0     0     0  lane5      lane5      g_sample[3].error_word[0] -> error_word[15]/SI
        8.0     0     0  lane7      lane7      g_sample[1].error_word[12] -> error_word[9]/SI
        8.0     0     0  lane7      lane7      g_sample[3].fir_word[1] -> fir_word[2]/SI
   == func, aclk, hold paths at ff
       11.8     0     0  registers  registers  s_axi_rdata[0] -> s_axi_rdata[20]/SI
       12.7     0     1  registers  registers  u_axi_sync.released[0] -> released[1]
       13.1     1     1  registers  registers  done_data[24] (clk) -> s_axi_rdata[24]
       13.2     0     0  registers  registers  u_axi_sync.settle -> write_ready/SI
       13.4     0     0  registers  registers  s_axi_rdata[12] -> s_axi_rdata[8]/SI

The worst hold paths of ``clk`` are scan steps inside a lane, held at the
ECO's 8 ps target by hold cells; the same paths bind in ``shift``, as the
scan flop checks SI in both modes. At sign-off the worst hold is on the
register file's crossing from ``clk`` to ``aclk`` (``done_data`` to
``s_axi_rdata``), which carries the 40 ps of inter-clock hold uncertainty
and reads +6.3 ps there. More hold margin on that crossing would come from
a higher ECO target on the paths between the two clocks alone.

Mode ``shift`` and ``aclk``, setup at SS: the worst ``shift`` paths are the
ports with half the 4 ns period (1,715 ps of slack from ``smp_en``,
1,595 ps from ``s_axi_wvalid``), and the worst ``aclk`` path in ``func``
has 200 ps (the chain 7 input) and 224 ps (``done`` to ``s_axi_rdata``, 4
cells). Neither limits anything.
