Run 013: spare cells, decap and hand-off views on both levels
==============================================================

Both levels were laid out again with spare clusters, decap before detailed
routing and buffers that keep the block's own gates off its output ports'
nets, from the unchanged RTL and outlines. The runs below led to the flow
of commit 249e1b2; each figure gives the variant it was read on.

Spares against the checks
-------------------------

The first variant created the spares in the layout after the scan swap and
left the synthesized netlist as it was. On its placement of
``amberjack_meq_t12``, ``signoff run --only equiv,rtl,structure,gatesim``
gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 73 s
   ERROR equiv        5 of 6 items passed, 238 s
           error registers: 145 of 12384 registers' next states are undecided: spare_x00y00_flop0, ...
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  rtl          7 of 7 items passed, 892 s

The spares had no partner in the synthesized netlist. They now join the
netlist at the floorplan stage, which writes ``2_floorplan.v`` (the
synthesized netlist with the spare cells), and sign-off compares the final
netlist with that one: equiv passed (6 of 6) on the next layout of
``amberjack_meq``. The project's own equivalence check still proves the
synthesized netlist and the final netlist against the RTL.

The constrained, clocks and slack checks need a routed layout, and the
``--early`` run on the placement gave constrained FAIL with 145 unclocked
scan inputs in both modes. On the first routed layout of ``amberjack_meq``
the full checks gave:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 543 s
           fail slew/func/SS: 10 pins over; worst u_input.newest[97]$_SDFF_PP0_/SE 0.4263 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 546 s
   PASS  clocks       16 of 16 items passed, 2617 s
   FAIL  constrained  16 of 19 items passed, 2617 s
           fail input_delay/func: 3 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[3]
           fail endpoints/func: 79 endpoints are unconstrained: g_lane[0].u_lane.capture_data[43]$_DFF_P_/SI, ...
           fail endpoints/shift: 80 endpoints are unconstrained: ...

The unconstrained endpoints are the scan inputs that follow a spare
flip-flop on a chain. The spare flip-flops then sat behind their cluster's
clock gate with its enable tied low and its test enable on ``scan_en``:
the timer holds that gate closed in functional mode, where both inputs are
constant, and passes no rising edge through it in shift mode, where the test
enable is held at 1. The spare flip-flops now take ``clk`` from the tree,
and the gate stands beside them with its output open.

The slew failure was a buffer of the ``scan_en`` tree that the hold repair
after the tree had sized down to a hold cell (``rebuffer140``, ``BUFx3`` at
placement, ``HB1xp67`` from the tree stage on). Design repair skips a net
under case analysis, so nothing took it back. The tree's buffers are now
``dont_touch`` once the tree is built.

The next routed layouts hung the spare flip-flops' clock pins on the nearest
leaf of the tree. Sign-off's equiv then failed: 148 of the 160 spare
flip-flops of ``amberjack_meq`` had landed on leaves behind a clock gate
and taken its enable. Commit 249e1b2 hangs them only on leaves that no
clock gate drives. On that layout ``make signoff`` of ``amberjack_meq``
gave 28 checks passed and one failed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 272 s
   PASS  electrical   13 of 13 items passed, 662 s
   PASS  slack        42 of 42 items passed, 680 s
   PASS  rtl          7 of 7 items passed, 1985 s
   PASS  constrained  19 of 19 items passed, 3058 s
   FAIL  clocks       11 of 16 items passed, 3058 s
           fail port_skew/func/SS/clk: 0.089325 ns (at most 0.033333), u_input.pll_en[0]$_DFF_P_/CLK at 0.3337, mean 0.2444; 2 of 316 port registers over
           fail slew/func/TT: 186.21 ps (at most 60), spare_x09y07_flop1/CLK; 53 of 10935 pins over
   SIGNOFF FAIL amberjack_meq (not signed off): 28 passed; failed: clocks

Only 435 flip-flops of ``amberjack_meq`` sit on leaves with no clock gate
above them, so most spare clusters hang on a leaf far away: the long clock
wires give the slow edges at the spare flip-flops, and the port register
``u_input.pll_en[0]`` shares one of the loaded leaves. The own checks of
the same run passed (equivalence of both netlists, scan shift of all eight
chains, four-state check, SLVT share 28.8%, route check, floorplan check).
The flow of commit b10e104 leaves the spare flip-flops on ``clk``
through the tree builder, which gives them leaves of their own with no
clock gate above them, and hangs only the spare clock gates on the nearest
leaf. On the layout of ``amberjack_meq`` that it gave, the clock report
read 25.1 ps of skew over the 10,867 registers of ``clk`` at SS, the
spare flip-flops included, and 28.0 ps of clock slew at TT at the most, and
``signoff run --only slack,electrical`` read +15.7 ps of setup at SS and
+6.4 ps of hold at FF with no electrical failure; the route check, the
floorplan check and the equivalence check passed. On the derivative the
clock report read 32.7 ps of skew at SS and 26.3 ps of slew at TT, sign-off
read +14.1 ps of setup and +6.9 ps of hold, and the same checks passed. The whole
sign-off of these layouts has not been run.

Spare clock pins and the tree
-----------------------------

.. list-table::
   :header-rows: 1

   * - ``amberjack_meq``, flow timer at SS
     - spare gates in the tree's balancing
     - spare gates hung on leaves after the tree
     - release 1.1
   * - tree latency
     - 226.5 to 263.0 ps
     - 230.7 to 257.4 ps
     - 212.8 to 246.1 ps
   * - setup after the tree is built
     - -28.4 ps
     - -12.0 ps
     - -6.9 ps
   * - setup after the tree stage's repair
     - -9.3 ps
     - -2.1 ps
     - +6.6 ps

The spare clock pins are therefore left out of the balancing and hung on
the leaf of the nearest flip-flop.

Timing against release 1.1
--------------------------

``make compare-placements BASE_ODB=`` with each level's release 1.1
placement (``make place`` at bd52687):

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq`` 1.1
     - with spares
     - ``amberjack_meq_t12`` 1.1
     - with spares
   * - endpoints
     - 22,559
     - 22,719
     - 25,609
     - 25,789
   * - worst setup slack
     - +20.9 ps
     - +20.4 ps
     - +15.5 ps
     - +15.5 ps
   * - endpoints under 20 ps
     - 0
     - 0
     - 5
     - 25
   * - endpoints under 30 ps
     - 108
     - 99
     - 156
     - 301

The 160 and 180 more endpoints are the spare flip-flops' inputs. The
placements of the flow of commit 249e1b2 lost nothing at the worst
endpoint; the derivative has more endpoints between 20 and 30 ps, in the
lane products and the trackers' rotations. The routed layouts of the first
variant lost more:
with the repairs of release 1.1 (sizing only after the tree and on global
routes), the flow's timer read +4.8 and +5.0 ps after the ECO, against
+5.3 and +9.9 ps for release 1.1, and sign-off read +3.2 ps setup at SS
(``amberjack_meq``) and +8.0 ps (``amberjack_meq_t12``), against +9.7 and
+13.3 ps. Endpoint by endpoint on the routed derivative, every register
group under 20 ps had lost 4 to 8 ps (the lane products and partial sums,
the trackers' rotations), not one group or unit. The worst paths had
launch and capture in different gated branches of the tree, whose spread
had grown by about 5 ps. Sizing alone could not repair that after the tree:
the tree stage ended at -2.1 and -4.2 ps.

The repairs after the tree and on global routes now may swap thresholds
where sizing leaves setup short of its margin, as the placement does, and
then take the cells with most slack back to LVT down to the placement's
target of 29% while their own paths keep 15 ps. An ECO aimed at a 12 ps
setup margin instead gained 1.5 ps on the derivative and added 1,897 hold
buffers, and was dropped.

With these repairs the layouts of commit 249e1b2 gave, at sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq`` 1.1
     - run 013
     - ``amberjack_meq_t12`` 1.1
     - run 013
   * - setup at SS
     - +9.7 ps
     - +15.5 ps
     - +13.3 ps
     - +11.5 ps
   * - hold at FF
     - +6.3 ps
     - +6.9 ps
     - +6.4 ps
     - +5.4 ps
   * - SLVT share of the logic cells
     - 24.9%
     - 28.8%
     - 26.9%
     - 26.5%
   * - placed cells, cell area
     - 85,978, 12,280 um2
     - 87,580, 12,445 um2
     - 95,416, 13,665 um2
     - 96,994, 13,918 um2
   * - power at the workload, TT
     - 86.9 mW
     - 88.0 mW
     - 100.2 mW
     - 100.7 mW
   * - static IR drop, worst rail
     - 1.37%
     - 1.38%
     - 0.92%
     - 0.88%

The derivative's ``make signoff`` on the same commit also passed 28 checks
and failed the clock check alone (191 ps of slew at
``spare_x09y08_flop0``, 95 ps of skew at ``u_meq.u_input.pll_en[0]``).

Decap share
-----------

The ECO stage places every new cell with all others locked, so its cells'
distance from the cells on their nets, and its hold slack, show whether the
decaps took the room it needs. Route and ECO of the same tree stage of
``amberjack_meq`` at three shares (``make decap-trial``):

.. list-table::
   :header-rows: 1

   * - decap share
     - 0
     - 0.5
     - 1.0
   * - decap cells, area
     - 0
     - 15,664, 2,052 um2
     - 21,955, 2,877 um2
   * - of the free area
     - 0%
     - 50.0%
     - 70.1%
   * - ECO new cells
     - 544
     - 542
     - 541
   * - mean distance to their nets' cells
     - 2.68 um
     - 2.90 um
     - 2.92 um
   * - new cells over 5 um away, farthest
     - 65, 39.7 um
     - 65, 39.7 um
     - 63, 41.4 um
   * - hold at FF after the ECO (flow timer)
     - +8.0 ps
     - +8.0 ps
     - +8.0 ps
   * - setup at SS after the ECO (flow timer)
     - +4.7 ps
     - +4.8 ps
     - +4.8 ps
   * - sign-off setup at SS, hold at FF
     - +3.2 ps, +7.0 ps
     - +3.2 ps, +7.0 ps
     - not run

Up to 70% of the free area the decaps cost the ECO nothing that it measures,
since the free sites beside every flip-flop, clock gate and memory stay
open. The share is set at 0.5, which leaves half of the free area, apart
from the kept sites, for a later ECO that places cells. These trials ran on
the tree stage of the variant before the threshold repairs.

Hand-off model at s_axi_rready
------------------------------

The SS model of ``amberjack_meq_t12`` (run 011) read the setup check at
``s_axi_rready`` 3.6 ps more pessimistic than the block. The clock arrival
over the 30 registers that the port reaches spreads by only 0.6 ps, and the
model was seen to time each register alone. The difference came from the
model's output load: the model times the block with every output port at
its full load, and the gates ``_103861_`` (AO221) and ``_117922_`` (AO32)
read the nets of the output ports ``s_axi_rvalid`` and ``s_axi_bvalid``, so
their inputs see a slow edge in the model. With the release 1.1 layout
edited so that those gates read the ports through a buffer of their own, the
model and the block agreed to 0.0 ps (518.1 ps both). Every output port
whose net holds a gate input of the block now gives those gates a buffer
of their own (37 ports on ``amberjack_meq``).

On the layouts of commit 249e1b2 ``make views-check`` passed on both levels:
the models agree with the block within 0.7 ps (``amberjack_meq``) and
1.1 ps (the derivative) on the 20 ports at SS and FF, 0.0 ps at
``s_axi_rready``, and the LEF matches the DEF. The LEF and both Liberty
models of each level were committed in ``views/`` (9361e71) and sign-off's
rebuilt check found them equal to those built (3 of 3). On the layouts of
commit b10e104 the views check passed again (within 0.9 and 1.2 ps), and
``views/`` now holds the views of those layouts.

Mutant survivors
----------------

The register file's own testbench (``tb/meq_regs_tb.sv``, ``make
regs-bench``, part of ``make ci``) counts symbols to 2^24 + 4,096 and reads
``SYMBOLS`` over AXI at every power of two; it passed on the clean register
file at both levels (7.6 and 7.0 s) and failed on the mutant of
``meq_regs.sv`` line 281 applied by hand:

.. code-block:: text

   REGS FAIL 20 checks failed, first: SYMBOLS reads 0x00000000, expected 0x00080000 (symbol counter, to 0x00080000)

``make mutant-proofs`` synthesized each mutated unit and proved it against
the clean unit's reference from reset, and then the whole level in a wrapper
with ``aclk`` at half ``clk``, 900 s at most a proof. Every clean unit was
proved equal to its reference (18 units), and the control mutant (the step
register's reset value 13) came out not equivalent in 4 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - whole level
     - where it differs
   * - ``meq_sram_sp.sv`` 21 (t12)
     - not equivalent, 3 s
     - not equivalent, 95 s
     - stream 2's memory address bit 3 during init
   * - ``meq_regs.sv`` 133 (t12)
     - not equivalent, 5 s
     - undecided, 841 s
     - only with edge orders or ``ready`` drops that the level cannot make
   * - ``meq_sched.sv`` 101 (t12)
     - not equivalent, 3 s
     - not equivalent, 165 s
     - stream 0's memory address while stopped
   * - ``meq_lane.sv`` 176, lanes 3 and 7 (t12)
     - not equivalent, 4 and 5 s
     - not equivalent, 97 and 92 s
     - the tap memory's write enable during reset
   * - ``meq_pll.sv`` 86 (1.0, a reading)
     - not equivalent, 5 s
     - not equivalent, 75 s
     - ``sym_data``; the testbench kills this reading
   * - ``meq_lane.sv`` 133 (1.0, a reading)
     - not equivalent in every lane
     - undecided, 933 s
     - tap memory write data
   * - ``meq_lane.sv`` 159 (1.0, a reading)
     - not equivalent in every lane
     - not equivalent, 649 s
     - ``sym_data``; the testbench kills this reading in 6 of 12 runs
   * - ``meq_lane.sv`` 162 (1.0, a reading)
     - not equivalent in every lane
     - undecided, 1,019 s
     - tap memory write data

Where only a memory's pins differ, the proof cannot say whether an output
ever does, so those mutants stay judged by reading, as do the undecided
ones. The records of runs 004 to 007 gave only the file and line of
``amberjack_meq``'s survivors, so those four were proved as literal readings
of their lines; two of them are killed by the testbench, so they are not the
drawn mutants. The sign-off run of this record named its survivors exactly
(``meq_pll.sv`` line 86: ``g_pll[1].u_pll.clear`` inverted in the enable of
gate 5; ``meq_lane.sv`` line 162: the phase compare of ``g_lane[1]``'s error
load inverted). Those two were not proved.

Not run here
------------

The release run from a clean checkout was not made. ``signoff run --record``
wrote the figures of these layouts to ``runs/signoff.csv``, which was not
committed, since the layouts do not pass. A CI dry run (``.ci/run`` with an
empty environment on a clean clone of 9361e71) passed in 2,419 s, with the
sign-off of ``amberjack_meq`` running beside it. The decap trials ran on
one tree stage of ``amberjack_meq`` only, before the threshold repairs.
