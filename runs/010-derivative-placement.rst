Run 010: trial placement of the derivative amberjack_meq_t12
============================================================

The derivative level ``amberjack_meq_t12`` is the frozen RTL at the planned
``TAPS = 12``: twelve MAC lanes, four sample memories and twelve tap
memories. Run 001 placed the same tap count with three rows of four lanes
and an earlier flow, so it is no baseline. This run placed the derivative
on the current flow (commit 7cc38a4), with scan flip-flops, clock gates,
OCV and uncertainty as for ``amberjack_meq``, and compared it endpoint by
endpoint with the placement of ``amberjack_meq`` (``TAPS = 10``, the
placement of run 002, rebuilt unchanged by the current flow: its
``5_place.def`` is byte for byte the one of run 007).

Outline
-------

The derivative's netlist holds 13,340 um2 of cells and memories (the
memories 1,498 um2), so at 62% the core needs 21,516 um2. At 1.5:1 with
whole rows and sites this rounds up to 444 rows of 3,330 sites, a core of
179.82 x 119.88 um (21,557 um2) and a die of 184.14 x 124.20 um
(22,870 um2) with the 2.16 um margin, under the goal of 22,900 um2. The
next step down, 442 rows, gives a core of 21,363 um2, under what 62% needs.

.. code-block:: text

   area: input 491 lanes 9765 sum 205 trackers 2483 output 158 other 101 total 13340 um2
   core 179.820 x 119.880 um, 444 rows of 3330 sites, utilization 61.9%
   bands: input 6.6 um, lanes 134.9 um, sum 2.8 um, trackers 35.5 um

Placement at equal settings
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq``
     - ``amberjack_meq_t12``, SLVT target 29%
   * - cells placed
     - 82,519
     - 91,973
   * - lane regions
     - 61.0 x 22.7 um, 59 to 62% of their area
     - 67.5 x 20.0 um, 58 to 64%
   * - phase tracker regions
     - 37.9 x 28.3 um, 53 to 66%
     - 35.5 x 30.0 um, 57 to 61%
   * - SLVT
     - 27.2%, none taken back
     - 29.0%, 1,587 cells taken back to LVT
   * - worst setup slack at SS
     - +20.9 ps
     - +15.5 ps
   * - endpoints under 30 ps
     - 108
     - 156

``make compare-placements`` (``scripts/placement_slacks.tcl`` and
``scripts/compare_placements.py``) gave the worst slack of each register
group in both placements. The groups that fell furthest were not the lane
multipliers, which bind ``amberjack_meq``, but registers that had 60 to
130 ps to spare there:

.. code-block:: text

   register                                    amberjack_meq amberjack_meq_t12
   g_pll.u_pll.y_q                              +97.0      0     +15.5      3
   g_lane.u_lane.u_i                            +63.7      0     +16.1      6
   g_pll.u_pll.y_q_sin                          +22.1      6     +16.6      7
   g_lane.u_lane.u_q                            +57.2      0     +17.8      5
   g_pll.u_pll.sine_magnitude                   +69.5      0     +18.2      3
   g_pll.u_pll.cosine_magnitude                 +67.8      0     +20.2      1
   g_lane.u_lane.m_qi                           +22.0     10     +20.5     12

(worst slack in ps and endpoints under 30 ps.) The lane regions are as
dense as in ``amberjack_meq``, so density is not the cause. The paths to
these registers (``u_sum.ring_q`` to ``g_pll[0].u_pll.y_q[9]``, 17 cells;
``step_copy`` to ``g_lane[2].u_lane.u_q[16]``, 16 cells) were mostly LVT.
Setup repair chose 30.7% SLVT; the placement then takes SLVT back to the
29% target from the cells with the most slack, each swap kept while its
paths keep 15 ps, and so brought these registers down to that margin.

A higher SLVT target
--------------------

With the placement's SLVT target raised to 31% in a scratch run of the
derivative's settings, setup repair's own choice, 30.7%, stood and no cell
was taken back:

.. code-block:: text

   threshold mix: 28259 of 91973 cells SLVT (30.7%), 0 swapped back to LVT
   worst slack max 16.58

The register groups above came back to +43 to +84 ps, and the groups of
the derivative then stood within a few ps of ``amberjack_meq``'s:

.. code-block:: text

   register                                    amberjack_meq amberjack_meq_t12
   g_pll.u_pll.y_q_sin                          +22.1      6     +16.6      7
   g_lane.u_lane.m_qi                           +22.0     10     +20.6     12
   g_lane.u_lane.product_q                      +20.9      2     +23.2      3
   g_lane.u_lane.m_ii                           +22.4     17     +21.5     15
   g_lane.u_lane.u_qq                           +22.9      8     +21.9     14

The worst endpoint left, ``g_pll[0].u_pll.y_q_sin[21]`` at +16.6 ps, is the
phase rotator's multiplier in the north-east tracker: 20 cells with a full
adder chain, bound by logic depth like the lane multipliers.

Both placements were taken through the tree, routing and the ECO. The gain
at placement did not carry through:

.. list-table::
   :header-rows: 1

   * - flow timer, setup at SS
     - SLVT target 29%
     - SLVT target 31%
   * - placement
     - +15.5 ps
     - +16.6 ps
   * - after the tree, before repair
     - -48.8 ps, TNS -1,168 ps
     - -29.0 ps, TNS -5,748 ps
   * - after the tree's repair (sizing and buffers, no threshold swaps)
     - +6.1 ps
     - -11.9 ps (lane multipliers, ``u_qi``, ``m_ii``)
   * - routed and extracted
     - +9.9 ps
     - -9.1 ps
   * - after the ECO (threshold swaps allowed)
     - +9.9 ps
     - +3.1 ps
   * - SLVT at the end
     - 27.1%
     - 29.1%

After the tree, where the repairs size and buffer without changing
thresholds, the 31% placement left five times as much negative slack, most
of it on the lane multipliers, and the repair could not recover it. Why the
tree's result differs this much was not traced; the higher share leaves the
tree's repair no cheaper cells to trade, which is one likely part. The
derivative therefore keeps the 29% target of ``amberjack_meq``. Sign-off read the routed layout of the 29% placement at
+13.3 ps of setup at SS and +6.4 ps of hold at FF (``signoff run --only
slack,electrical,clocks``), against +9.7 and +6.3 ps for ``amberjack_meq``
(run 007). The same run failed ``electrical``: ``rst_n`` met the reset
synchronizer's flip-flops with no buffer, because a repair after the tree
had removed the slew buffer that had been the port's only load; the ECO now
gives every port that meets logic a buffer once more after its repairs (it
gave ``rst_n`` one; ``amberjack_meq`` got none and its finished DEF is
unchanged).

Not done here: the whole sign-off, which run 011 covers.
