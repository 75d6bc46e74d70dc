Run 014: whole sign-off of the release 1.2 layouts
==================================================

The layouts of both levels built by the flow of commit b10e104 (spare
flip-flops as sinks of the tree, run 013) went through ``make signoff``:
each level's sign-off command and every own check, one level after the
other. The layouts were those already in the build folder; ``make``
found every stage's inputs unchanged by content and rebuilt nothing (the
layout step took 7 to 10 s a level).

First attempt: a bench fault at power-up
----------------------------------------

``make signoff RECORD=1`` at commit 105c8b9 gave, for ``amberjack_meq``:

.. code-block:: text

   FAIL  gatesim      14 of 24 items passed, 1041 s
           fail final/test=registers: fails from seed2: BENCH FAIL register 0x18 reads 0x000000a0,
                expected 0x000000a1 (mask 0xffffffff) (cycle 4168), ...
   SIGNOFF FAIL amberjack_meq (not signed off): 28 passed; failed: gatesim; ...

The clock check, which had failed on the layouts of 249e1b2 (run 013),
passed (16 of 16), and so did every own check. Ten runs of the finished
netlist failed from the second random start, each one symbol short on
``SYMBOLS``; the other starts and the synthesized netlist passed. A copy
of the bench that printed ``sym_valid`` while the outputs were not yet
known, built on the same netlist with the sign-off's compile command,
showed it high in cycle 2 of power-up from that start only: the bench
counted a pulse from before the synchronized reset reached the output
register, which the specification (section Resets) leaves undefined.
Commit 3f18160 makes the bench count symbols only once the outputs are
known; the copy with that change passed ``+test=registers`` and
``+test=workload`` from the same start. The RTL and the layouts did not
change. The derivative's part of this attempt was stopped as it began.
``doc/verification.rst`` (section Power-up and the symbol count) gives the
details.

Second attempt
--------------

``make signoff RECORD=1`` at commit 3f18160 took 6,797 s. A probe build of
the simulator and, at the lowest priority, the mutant proofs below ran
beside it, so its wall times are longer than on an idle machine.

.. code-block:: text

   SIGNOFF PASS amberjack_meq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS amberjack_meq_t12: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - step
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - sign-off
     - exit 0 after 2,414 s
     - exit 0 after 3,460 s
   * - equiv, scan-sim, xcheck, vt-share
     - exit 0
     - exit 0
   * - route-check, clock-report, enable-report
     - exit 0
     - exit 0
   * - final-floorplan, views-check, hold-report, path-report
     - exit 0
     - exit 0
   * - the level's make signoff
     - exit 0 after 2,867 s
     - exit 0 after 3,916 s

``rebuilt`` passed 3 of 3 on each level: the committed LEF and Liberty
models in ``views/`` equal those built from the layouts. ``record`` wrote 14
figures a level to ``runs/signoff.csv`` (commit 31ae53c).

Figures, against release 1.1 (runs 007 and 011):

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq`` 1.1
     - ``amberjack_meq`` 1.2
     - ``amberjack_meq_t12`` 1.1
     - ``amberjack_meq_t12`` 1.2
   * - setup at SS (sign-off)
     - +9.7 ps
     - +15.7 ps
     - +13.3 ps
     - +14.1 ps
   * - hold at FF (sign-off)
     - +6.3 ps
     - +6.4 ps
     - +6.4 ps
     - +6.9 ps
   * - setup and hold, route check (flow's timer)
     - +5.3 ps SS, +8.0 ps FF
     - +12.0 ps SS, +8.0 ps FF
     - not recorded
     - +10.2 ps SS, +8.0 ps FF
   * - cells synthesized (with spares), at the end
     - 79,224, 85,978
     - 80,424, 87,531
     - 87,962, 95,416
     - 89,312, 97,121
   * - cell area, utilization
     - 12,280 um2, 70.8%
     - 12,518 um2, 72.0%
     - 13,665 um2, 70.7%
     - 13,912 um2, 71.9%
   * - SLVT share (``make vt-share``)
     - 24.9%
     - 24.8%
     - 26.9%
     - 26.1%
   * - power at the workload, TT
     - 86.9 mW
     - 87.4 mW (31.1 mW memories)
     - 100.2 mW
     - 101.1 mW (36.4 mW memories)
   * - static IR drop, VDD and VSS
     - 1.26%, 1.37%
     - 1.26%, 1.37%
     - 0.92%, 0.88%
     - 0.88%, 0.88%
   * - ``clk`` skew at SS and FF (clock report)
     - 27.1, 25.1 ps
     - 25.1, 19.6 ps
     - 25.7, 21.1 ps
     - 32.7, 18.7 ps
   * - ``clk`` insertion at SS, mean (first to last)
     - 223.0 ps
     - 255.8 ps (243.3 to 268.4)
     - 237.5 ps
     - 244.8 ps (228.0 to 260.7)
   * - ``aclk`` mean against ``clk`` at SS
     - -1.4 ps
     - -6.9 ps
     - +9.3 ps
     - +1.3 ps
   * - clock slew at TT (sign-off), port skew
     - not read
     - 26.7 ps, 12.6 ps
     - not read
     - 25.3 ps, 12.7 ps
   * - hold cells (hold report)
     - 1,494
     - 1,555
     - 1,681
     - 1,790
   * - enable report: endpoints, worst setup SS, worst hold FF
     - 383, +101.5 ps, +14.7 ps
     - 383, +87.1 ps, +14.8 ps
     - 423, +102.7 ps, +13.5 ps
     - 423, +62.4 ps, +15.0 ps
   * - views check, worst port difference
     - 2.0 ps
     - 0.9 ps
     - 3.6 ps (failed)
     - 1.2 ps, 0.0 ps at ``s_axi_rready``
   * - coverage; mutants caught
     - 100%, 100%; 29/30, 17/20
     - 100%, 100%; 29/30, 17/20
     - 100%, 100%; 26/30, 18/20
     - 100%, 100%; 26/30, 18/20
   * - router and deck violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - global-route overflow after repair (gcell edges one over)
     - not recorded
     - 14
     - not recorded
     - 3

Setup and hold at sign-off are at or above release 1.1 on both levels.
Power rose by 0.5 mW (0.6%) and 0.9 mW (0.9%), the spare cells' leakage
and the decap's; the static drop is unchanged within 0.04 points. The
derivative's enable report reads +62.4 ps on its register inputs, 40 ps
less than in run 011 and well clear of the 20 ps that fails it. The mean
``clk`` insertion at SS rose by 32.8 ps and 7.3 ps, with the 160 and 180
spare flip-flops among the tree's sinks; the cause was not traced further,
and the project's limit is 400 ps.

Spare cells and decap on the finished layouts (the floorplan check and
``make spare-tables``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - spare clusters, cells, area
     - 80 of 10 x 8, 1,200, 169.1 um2
     - 90 of 10 x 9, 1,350, 190.3 um2
   * - share of the logic cells
     - 1.37% of 87,531
     - 1.39% of 97,121
   * - farthest logic cell from a cluster
     - 18.8 um
     - 16.9 um
   * - decap cells, area, share of the free area
     - 15,060, 1,986.4 um2, 49.8% of 3,987.4 um2
     - 17,235, 2,288.4 um2, 50.1% of 4,565.5 um2

Mutant proofs of the named survivors
------------------------------------

Sign-off's mutation check of this run named the same survivors as run 013.
The four of ``amberjack_meq`` were written as patches that change only the
named instance (``tests/cases/mutants``, ``*_pll1_gate5``, ``*_lane1``,
``*_lane3_load2``, ``*_lane8_gate1``) and tried with ``make mutant-proofs``'s
script, each lane mutant on its lane and then at the level, the tracker
mutant at the level only (the clean RTL of ``meq_pll`` has no parameter that
names its instance):

.. code-block:: text

   amberjack_meq_meq_lane_162_lane1         amberjack_meq_half_aclk:TAPS=10  UNDECIDED  858 s   after meq_lane:TAPS=10,LANE=1 NOT EQUIVALENT 18 s
   amberjack_meq_meq_lane_159_lane3_load2   amberjack_meq_half_aclk:TAPS=10  UNDECIDED  955 s   after meq_lane:TAPS=10,LANE=3 NOT EQUIVALENT 37 s
   amberjack_meq_meq_lane_133_lane8_gate1   amberjack_meq_half_aclk:TAPS=10  UNDECIDED  827 s   after meq_lane:TAPS=10,LANE=8 NOT EQUIVALENT 12 s
   amberjack_meq_meq_pll_86_pll1_gate5      amberjack_meq_half_aclk:TAPS=10  UNDECIDED  828 s

Each lane mutant differs from its clean lane at the tap memory's write
data (``wdata_in``), which the unit proof compares whatever the write
enable, so the unit verdict does not show that an output ever differs; at
the level no relation between the registers was found within the budget.
These proofs ran at the lowest priority beside the sign-off, so the 900 s
budget bought less time than on an idle machine. All four stay judged by
reading.
