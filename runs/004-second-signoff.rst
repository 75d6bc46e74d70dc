Run 004: second whole sign-off, with renamed port buffers
=========================================================

The back end of run 003 was repeated from the same placement with the port
buffers named without brackets (commit b0bc06d), and the whole sign-off ran
again with ``--record``, with the unread AXI bits and the constant response
bit allowed (commit 9aa8b9a). Timing, cells and wires came out as in run
003: the layout differs only in the buffer names.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 57 pin shapes on M7; VSS over its 57 pin shapes on M7
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 2053 of 33793 compare points rest on 20000 random cycles

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_symbol=16 synth_cells=79224 die_area_um2=20533 core_area_um2=19289
            cell_area_um2=12614 wire_length_um=5.2022e+05 power_mw=87.126 period_ns=0.66665
            setup_slack_ns=0.009503 hold_slack_ns=0.006567
   SIGNOFF PASS amberjack_meq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 42 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - setup slack at SS
     - +9.5 ps
     - +9.5 ps
   * - hold slack at FF
     - +6.6 ps
     - +6.6 ps
   * - parasitics
     - 678 nets unmatched
     - every loaded net annotated
   * - static IR drop at TT
     - not run
     - VDD 1.26%, VSS 1.37%
   * - power
     - not run
     - 87.1 mW at TT with the workload's activity

The memories' lines in the power report carry no internal power (the
run-time views drop it) and about 0.13 mW of leakage from the kit's views
each, and sign-off adds the specified 2.5 mW to each tap memory and 1.0 mW
to each sample memory: 29 mW for the 14 memories. The memories are
typical-only abstracts, so power and IR drop are estimates.

The routed netlist of this layout was proved equivalent to the RTL by the
project's equivalence check (exit 0, 47 s) in the CI run below.

CI run time
-----------

``.ci/run`` ran on a clean clone of commit 9aa8b9a with an empty home and
passed in 31 min 20 s, while this sign-off ran alongside: the RTL checks,
testbench, coverage and mutants took 6 minutes, the flow from synthesis to
the finished layout, the routed-layout check, equivalence of both netlists,
the early sign-off and the floorplan check the rest. The back end alone
takes about 4.5 minutes on a quiet machine.
