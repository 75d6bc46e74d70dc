Run 017: release 1.3
====================

Commit b78ba99 was cloned beside the project and built with an empty build
folder and an empty HOME: ``make signoff RECORD=1`` rebuilt both levels to
GDS, the layouts of release 1.2 and the ECO ``reset_outputs`` on each, and
signed off the fixed layouts with ``signoff/amberjack_meq_reset_outputs.toml``
and ``signoff/amberjack_meq_t12_reset_outputs.toml``, with every own check.
The figures that the sign-off command wrote to ``runs/signoff.csv`` are
commit 0e0e545, which differs from b78ba99 in that file alone; the clone was
then brought to 0e0e545 and ``signoff run ... --release`` of each ECO
configuration ran on the same build.

make signoff
------------

``make signoff`` exited 0 after 5,405 s: both layouts side by side in 798
and 855 s (the 1.2 flow, its views, the ECO with its GDS in 108 and 104 s,
the patched copy's synthesis and floorplan, and the fixed layout's views),
then each level's sign-off and own checks.

.. code-block:: text

   SIGNOFF PASS amberjack_meq_reset_outputs: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS amberjack_meq_t12_reset_outputs: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - step
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - sign-off
     - exit 0 after 1,904 s
     - exit 0 after 2,053 s
   * - eco-base (the rebuilt 1.2 DEF equal to its digest)
     - exit 0
     - exit 0
   * - equiv, scan-sim, xcheck, vt-share, route-check, clock-report,
       enable-report, final-floorplan, views-check, hold-report,
       path-report, reset-paths, eco-timing
     - exit 0 each
     - exit 0 each
   * - the level's make signoff
     - exit 0 after 2,166 s
     - exit 0 after 2,384 s

The record check wrote 14 figures of each configuration (not applicable:
no rows before); rebuilt passed 3 of 3 on each level (the committed views
in ``views/reset_outputs/`` equal those just built), and goals 7 of 7 (16
cycles per symbol, the die area, and no cell added, removed or moved, 28
nets rerouted, each patch table's 28). The frozen check passed 11 of 11 on
each level: base layers, pins, pin order, outline and ports kept, and V4,
M5, V5, M6, V6 and M7 unchanged. The fixed DEF of ``amberjack_meq`` is byte
for byte the one of run 016.

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq`` (1.2, run 014)
     - ``amberjack_meq_t12`` (1.2, run 014)
   * - setup at SS, ``func``
     - +15.7 ps (+15.7)
     - +14.1 ps (+14.1)
   * - hold at FF, ``func``
     - +6.3 ps (+6.4)
     - +6.9 ps (+6.9)
   * - setup at SS and hold at FF, ``shift``
     - +1,606.3 ps, +6.3 ps
     - +1,605.7 ps, +6.9 ps
   * - power at the workload, TT
     - 87.4 mW (87.4)
     - 101.1 mW (101.1)
   * - static IR drop, worst rail
     - 1.37% (1.37%)
     - 0.88% (0.88%)
   * - placed cells, cell area
     - 87,531, 12,517.6 um2
     - 97,121, 13,911.7 um2
   * - ``clk`` skew and mean insertion at SS
     - 25.3 ps, 256.3 ps
     - 32.3 ps, 248.1 ps
   * - coverage, mutants
     - 100%, 100%; 29 of 30, 17 of 20
     - 100%, 100%; 26 of 30, 18 of 20
   * - router and deck violations
     - 0, 0
     - 0, 0
   * - views check, worst port
     - 0.9 ps (``s_axi_rdata[31]``); the three valids within 0.5 ps
     - 0.8 ps; the three valids within 0.6 ps
   * - reset paths at SS, FF (bound 1.0 ns)
     - 320.7, 187.3 ps; 268.8, 142.0 ps; 261.1, 137.8 ps
     - 330.8, 184.3 ps; 326.3, 169.5 ps; 308.0, 159.1 ps

The reset paths are ``rst_n`` to ``sym_valid``, then ``aresetn`` to
``s_axi_bvalid`` and to ``s_axi_rvalid``. The surviving mutants are those
of release 1.2, none in the patched lines: ``meq_pll.sv`` 86 and
``meq_lane.sv`` 133, 159 and 162 for ``amberjack_meq``; ``meq_sram_sp.sv``
21, ``meq_regs.sv`` 133 and 281, ``meq_sched.sv`` 101 and ``meq_lane.sv``
176 in lanes 3 and 7 for the derivative. The rtl check leaves 2,053 of
33,860 and 2,478 of 38,422 compare points to random runs; equiv and the own
equivalence check prove both netlists of each level.

The patched RTL synthesized in the copy gives 78,633 and 88,613 cells with
the spares (the 1.2 netlists: 80,424 and 89,312); files.synth is that
netlist, and equiv proves the fixed layout against it.

Release runs
------------

With the clone at 0e0e545, ``signoff run signoff/amberjack_meq_reset_outputs.toml
--release`` passed in 2,475 s and ``signoff run
signoff/amberjack_meq_t12_reset_outputs.toml --release`` in 2,197 s, each with
an empty HOME, its record compared (16 of 16 figures within the bounds of
``runs/signoff.csv``), its lock, rebuilt, frozen and goals checks passing
and nothing open (``signoff/pending`` is empty):

.. code-block:: text

   SIGNOFF PASS amberjack_meq_reset_outputs: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS amberjack_meq_t12_reset_outputs: 31 passed; not applicable: antenna, levels, faults

CI
--

``.ci/run`` with an empty environment on a clean clone of 0e0e545 exited 0
after 2,078 s, the two levels side by side in 1,941 and 2,077 s, while the
first release run was going on beside it; the aim is 30 minutes, and the
last CI run without such a load took 1,474 s before the ECO (run 015). It
runs lock, design, bench, coverage and mutants on the patched copy of each
level, the flow to the routed 1.2 layout with its checks, the ECO on it (89
and 130 s) and the floorplan check of the fixed layout with its patch table
(27 of 27 spare pins on their new nets, in 11 spare cells). It does not run
the frozen check or the views of the fixed layout.
