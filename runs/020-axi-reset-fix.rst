Run 020: AXI port's reset fix, both levels laid out again
=========================================================

Two failing cases held on every layout since the RTL freeze. After an
``aresetn`` pulse that spans no rising ``aclk`` edge, the engine raised
``READY`` at the second edge after the pulse and took the transfer at the
third, where its own synchronized reset dropped the request: the access
was never answered, and a write was applied. After ``rst_n`` fell, the
engine raised ``READY`` from its copy of the core's ready flag, which the
register file clears one ``clk`` edge after the synchronized core reset
asserts, and took transfers at ``aclk`` edges at which the register file
was already in reset, answered ``SLVERR``. The engine saw neither reset
before the logic behind the port took it.

Fix
---

Commit 7c887cf. Each synchronizer's first plain stage is now the early
reset, and the synchronized reset asserts two edges after it and is
released one edge after it, so an asserted reset reaches the registers at
the fourth edge after the input falls instead of the third, and the
release is unchanged (``READY`` of ``STATUS`` at the 37th ``clk`` edge, as
the locked testbench checks). The engine raises no ``READY`` while either
early reset is high, so a ``READY`` that it raises meets neither reset, and
the register file acts on every access taken. The ``SLVERR`` ending of an
access cut by a core reset became unreachable and was removed.
``AWREADY``, ``WREADY`` and ``ARREADY`` are ANDed with the AXI domain's
out-of-reset term at the top, like ``BVALID`` and ``RVALID``, so they are
low while ``aresetn`` is low. The specification (section Resets) and the
interface (section AXI4-Lite port) give the rule and the first-access
counts: the sixth rising ``aclk`` edge after ``aresetn`` rises and the
21st after ``rst_n`` rises.

The other ports were read against the same rule. The sample input has no
``READY``, and a ``smp_valid`` registered before ``READY`` of ``STATUS``
rises is ignored, so no pair is taken in reset or init (the locked
``core_reset`` run offers pairs through both). ``sym_valid``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low in their domain's reset
(release 1.3's gate), and a write or read response that a core reset meets
is kept until the host takes it (the locked ``core_reset`` run).

Tests
-----

The reset testbench ``tb/amberjack_meq_reset_tb.sv`` takes its checks from
the specification, not from the RTL (Verification, section Reset
testbench). Its six runs on the RTL in the simulator:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of ac75b31 (before)
     - RTL of 7c887cf
   * - ``pulse_high``
     - FAIL, 20 checks: read of 0x08 taken at E3 has no response after
       100 clk cycles; a write taken at E3 and applied
     - PASS: ``READY`` low at E1 to E5, transfer at E6
   * - ``pulse_period``
     - FAIL, 20 checks
     - PASS
   * - ``pulse_stopped``
     - FAIL, 15 checks
     - PASS
   * - ``axi_release``
     - FAIL, 4 checks: awready 1 wready 1 1.000 ns after aresetn fell
     - PASS
   * - ``core_fall``
     - FAIL, 10 checks: write taken at E3 answered 10 (``SLVERR``); a
       write taken at clk edge F+5 after the synchronized core reset
       asserted at F+3
     - PASS: handshakes at F+1, F+2 and F+3, none later
   * - ``core_release``
     - PASS (timing unchanged by the fix); FAIL on a copy whose release is
       one edge later (first transfer at aclk edge 22)
     - PASS: first transfer at aclk edge 21

All six pass on both levels, in the simulator and in Verilator. The locked
testbench passes its twelve runs on the new RTL of both levels, and the
register file testbench passes; in the locked ``core_reset`` run every
access issued around the reset is now answered ``OKAY`` (before, two were
answered ``SLVERR``, taken four and three edges after ``rst_n`` fell).

Clock report and the ECO stage
------------------------------

The first layouts of the new RTL (flow of commit 7aaf913) passed the whole
sign-off of ``amberjack_meq`` but for the power goal, and every own check
but the clock report: ``aclk`` stood +16.3 ps after ``clk``'s mean at SS,
over its 15 ps bound. The tree stage had left -10.0 ps with whole delay
buffers on estimated wires, and the extracted ``clk`` tree came out 8.7 ps
faster. Commit fd89b32 lets the ECO stage resize those delay buffers on
extracted wires; the sign-off of the derivative's first layout was
stopped, and both levels were laid out again from the ECO stage.

.. list-table::
   :header-rows: 1

   * - ``aclk`` against ``clk``
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - after routing (ECO stage's reading)
     - +16.3 ps at SS
     - -6.7 ps at SS
   * - ECO's resize
     - one BUFx4 to BUFx12f (trial +3.0 ps)
     - one BUFx4 to BUFx2 (trial +0.5 ps)
   * - clock report on the finished layout, SS / FF / TT
     - +11.5 / +5.3 / +8.4 ps
     - +0.8 / -10.3 / -5.3 ps

A trial keeps the routed wires of the old cell, so it read 8.5 ps short of
the finished layout on ``amberjack_meq``; the stage prints the gap after
rerouting. It balances at SS alone, and on the derivative the gap at FF
grew while the one at SS shrank.

make signoff
------------

``make signoff RECORD=1`` at commit ffaceb7, with the layouts of the flow
of fd89b32 already built (layout steps 7 and 9 s).

.. code-block:: text

   SIGNOFF OPEN amberjack_meq (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL amberjack_meq_t12 (not signed off): 27 passed; failed: mutants; open: goals; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - step
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - sign-off
     - exit 0 after 2,851 s
     - exit 1 after 2,681 s (mutants)
   * - equiv, scan-sim, xcheck, vt-share, route-check, clock-report,
       enable-report, final-floorplan, views-check, hold-report,
       path-report, reset-paths
     - exit 0 each
     - exit 0 each
   * - the level's make signoff
     - exit 0 after 3,239 s
     - exit 1 after 3,011 s

The one open item on each level is the power goal of release 1.4, listed
in ``signoff/pending``. The record check wrote 14 figures of each level
to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq`` (run 019)
     - ``amberjack_meq_t12`` (run 019)
   * - setup at SS, ``func``
     - +19.5 ps (+11.0)
     - +9.9 ps (+7.0)
   * - hold at FF, ``func``
     - +8.5 ps (+7.8)
     - +7.2 ps (+8.3)
   * - setup at SS and hold at FF, ``shift``
     - +1,572.5 ps, +8.5 ps
     - +1,554.4 ps, +7.2 ps
   * - power at the workload, TT
     - 84.73 mW (85.83)
     - 101.48 mW (99.75)
   * - internal / switching / leakage
     - 30.52 / 23.08 / 2.12 mW
     - 37.07 / 27.97 / 2.44 mW
   * - clock / sequential / combinational / memories
     - 8.40 / 18.38 / 26.83 / 31.11 mW
     - 10.73 / 21.60 / 32.73 / 36.42 mW
   * - static IR drop, worst rail
     - 1.35%
     - 0.90%
   * - synthesized cells with spares, placed logic cells
     - 78,323, 85,744
     - 90,040, 99,927
   * - SLVT share
     - 27.3% of 85,744
     - 28.2% of 99,927
   * - ``clk`` skew and mean insertion at SS
     - 33.7 ps, 252.1 ps
     - 38.0 ps, 256.4 ps
   * - coverage, mutants
     - 100%, 100%; 29 of 30, 17 of 20
     - 100%, 100%; 25 of 30 (bar 26), 19 of 20
   * - router and deck violations
     - 0, 0
     - 0, 0
   * - views check, worst port
     - 0.5 ps (``s_axi_awready`` at SS)
     - 0.5 ps (``s_axi_rvalid`` at SS)
   * - reset paths at SS (bound 1.0 ns)
     - ``sym_valid`` 261.8, ``s_axi_bvalid`` 223.7, ``s_axi_rvalid``
       205.3, ``s_axi_awready`` 199.0, ``s_axi_wready`` 257.5,
       ``s_axi_arready`` 222.3 ps
     - 270.5, 245.5, 243.8, 261.1, 258.9, 246.2 ps

The power of ``amberjack_meq`` fell by 1.1 mW against run 019 with an RTL
change of a few gates in the AXI engine; the clock network drew 8.40 mW
against 8.64 mW, and the rest spreads over the units. Synthesis draws its
cells anew with any change of the text, and the cause was not traced
further.

The surviving mutants are those of run 017 at their lines:
``meq_pll.sv`` 86 and ``meq_lane.sv`` 146, 172 and 175 on
``amberjack_meq``. The derivative's draw moved with the edited lines of
the register file, and five of its 30 survived (bar 26):
``meq_regs.sv`` 138 (``request_write`` loses its hold value when no access
is taken), ``meq_output.sv`` 29 (init left out of the symbol register's
gate), ``meq_sram_sp.sv`` 21 (a sample memory address bit stuck at 1),
``meq_sched.sv`` 101 (the frame count starts at 29 instead of 31) and
``meq_lane.sv`` 189 (a lane's tap memory written in every cycle). The
first is new and equivalent by reading: every request now finishes one
``aclk`` edge after it is taken, so ``request_write`` is never read after
that edge; the check's proof stopped at its 20 s limit. A rerun of the
mutation check with ``patience = 10`` gave the same five survivors, and the
setting was not kept. The miss stands in ``signoff/pending``; no test was
found that reaches the other four, which change the symbol register before
the first symbol, memory addresses or tap memory writes only.

Not run or not checked
----------------------

- The added pairs of ``make reset-paths`` (``aresetn`` to the three
  readies) were not run on a layout without the gate, where they would
  find no path through a clear arc.
- The reset testbench was run on the earlier RTL outside the project's
  build, on copies of the RTL; it is not run on the netlists.
- The ``--release`` runs were not made: release 1.4 is not signed off, as
  its power goals are missed.
- The count of plain synchronizer stages in the specification (section
  Resets), the integration notes (section Resets and first access) and the
  design review (row S1) was left at two, the count before the early
  reset was added, until commit ec9c025.
- The sign-off of the derivative's first layout of the new RTL was
  stopped before its end, when the clock report of ``amberjack_meq`` led to
  the ECO change.
