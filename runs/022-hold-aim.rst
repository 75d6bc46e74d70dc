Run 022: hold aim of the ECO stage
==================================

On the layouts of run 021 sign-off read ``amberjack_meq``'s worst hold at
FF as +7.7 ps, at the write data of lane 6's tap memory (``tap_q[13]``),
where the flow's timer had repaired every path to 10.0 ps. Run 020 had read
+8.5 ps on another path. The gap between the two timers on this path,
2.3 ps, lies within what earlier layouts showed (1.1 ps on the layout of
74d95f3, 3.2 ps on the derivative's first layout of release 1.4), and flat
timing at the chip reads hold inside a block a few ps worse than the block
alone.

Fix
---

Commit 5f3d301. The ECO stage's last hold repair aims at 12 ps instead of
10 ps. Everything before the ECO stage is unchanged, so the trial on the
routed layouts of run 021 is the new layout: the finished DEF of
``amberjack_meq`` equals the trial's byte for byte.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - ``amberjack_meq``, 10 ps aim (run 021)
     - ``amberjack_meq``, 12 ps aim
     - ``amberjack_meq_t12``, 10 ps aim (run 021)
     - ``amberjack_meq_t12``, 12 ps aim
   * - cells new or resized in the ECO stage
     - 1,222
     - 1,750
     - 1,128
     - 1,832
   * - hold at FF, ``func``
     - +7.7 ps
     - +9.7 ps
     - +8.3 ps
     - +9.8 ps
   * - setup at SS, ``func``
     - +19.5 ps
     - +19.6 ps
     - +19.9 ps
     - +19.9 ps
   * - power at the workload
     - 83.78 mW
     - 83.80 mW
     - 99.48 mW
     - 99.52 mW

Trial figures by ``signoff run ... --only slack,power`` on the trial's
layouts, in a clone of the project.

make signoff
------------

``make signoff RECORD=1`` at commit faeb5c4, with the layouts already
built (layout steps 3 and 4 s), exit 0 after 2,876 s. Every own check
passed on both levels.

.. code-block:: text

   SIGNOFF OPEN amberjack_meq (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN amberjack_meq_t12 (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq`` (run 020)
     - ``amberjack_meq_t12`` (run 020)
   * - setup at SS, ``func``
     - +19.6 ps (+19.5)
     - +19.9 ps (+9.9)
   * - hold at FF, ``func``
     - +9.7 ps (+8.5)
     - +9.8 ps (+7.2)
   * - power at the workload, TT
     - 83.80 mW (84.73)
     - 99.52 mW (101.48)
   * - internal / switching / leakage
     - 30.36 / 22.33 / 2.11 mW
     - 36.10 / 27.00 / 2.42 mW
   * - clock / sequential / combinational / memories
     - 8.50 / 17.97 / 26.19 / 31.14 mW
     - 10.11 / 21.20 / 31.76 / 36.44 mW
   * - static IR drop, worst rail
     - 1.34%
     - 0.90%
   * - synthesized cells with spares, placed cells
     - 79,685, 88,648
     - 88,652, 98,620
   * - coverage, mutants
     - 100%, 100%; 29 of 30, 17 of 20
     - 100%, 100%; 25 of 30 (bar 26), 19 of 20
   * - router and deck violations
     - 0, 0
     - 0, 0
   * - ``aclk`` against ``clk``, SS / FF / TT
     - +0.3 / -4.6 / -2.0 ps
     - +3.5 / -3.9 / -0.3 ps

The open items are the power goals on both levels and the derivative's
mutation check, each listed in ``signoff/pending``. The record check wrote
14 figures of each level to ``runs/signoff.csv``.

``.ci/run`` with an empty environment on a clean clone of faeb5c4 passed
after 1,259 s, both levels side by side, with this sign-off running beside
it.

Not run or not checked
----------------------

- The ``--release`` runs were not made: the power goals are missed.
