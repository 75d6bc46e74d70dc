Run 019: power recovery steps of release 1.4
=============================================

Each step was tried on ``amberjack_meq`` against the baseline of run 018,
on a copy of the project with a build folder of its own seeded with the
baseline's stages, so that only the stages downstream of the change ran
again. Each was judged on its routed, finished layout by ``signoff run
--only power`` in an output folder of its own (TT, the run-time memory
views with the specified macro power, the workload run on the step's final
netlist), and its breakdown by ``scripts/power_breakdown.py``. Setup and
hold are the flow timer's after the ECO stage (SS and FF, extracted),
which read the baseline within 0.1 ps of sign-off in run 017; the sign-off
timer was run on the combined layouts only (below).

.. list-table::
   :header-rows: 1

   * - step
     - ``power_mw``
     - internal / switching / leakage
     - comb. / seq. / clock
     - lanes / clock tree / sum tree
     - setup SS / hold FF
     - SLVT, cells
     - kept
   * - baseline (run 018)
     - 87.05
     - 32.28 / 23.64 / 2.12
     - 27.05 / 19.03 / 9.85
     - 41.32 / 9.85 / 2.90
     - +15.6 / +8.0 ps
     - 28.7%, 84,084
     -
   * - 1 clock tree root cell
     - 86.10
     - 31.31 / 23.66 / 2.13
     - 27.33 / 19.02 / 8.64
     - 41.66 / 8.64 / 2.84
     - +13.5 / +8.0 ps
     - 28.7%, 85,415
     - yes
   * - 2 synthesis priced by activity
     - 85.50
     - 31.21 / 23.16 / 2.13
     - 26.26 / 19.12 / 9.01
     - 40.57 / 9.01 / 2.94
     - +12.9 / +8.0 ps
     - 28.7%, 85,230
     - no (area)
   * - 3a recovery on the routed layout
     - 86.03
     - 31.22 / 23.78 / 2.03
     - 26.22 / 18.84 / 9.86
     - 40.36 / 9.86 / 2.88
     - -26.3 / +7.8 ps
     - 16.4%, 84,020
     - no
   * - 3b recovery on global routes, cell by cell
     - 87.14
     - 32.24 / 23.84 / 2.06
     - 26.87 / 19.30 / 9.86
     - 41.42 / 9.86 / 2.89
     - +13.3 / +8.0 ps
     - 17.7%, 84,657
     - no
   * - 3c recovery on global routes, in passes
     - 87.40
     - 32.51 / 23.80 / 2.09
     - 27.11 / 19.31 / 9.87
     - 41.64 / 9.87 / 2.92
     - +19.1 / +7.8 ps
     - 22.8%, 84,542
     - no

Power in mW. Every layout passed sign-off's placement check. The memories
drew 31.11 mW in each (the specified macro power and the memories' leakage).

Step 1: clock tree root cell
----------------------------

The tree builder's ``-root_buf`` names the cell at the root of every tree,
and every gated branch is a tree of its own. With BUFx24 there, each of the
222 clock gates of ``amberjack_meq`` drove a BUFx24 that drove about 15
sinks (20 or 24 for most), and the clock buffers drew 4.66 mW of internal
power. The root cell is now BUFx8, the size of a leaf, and the roots on the
``clk`` and ``aclk`` ports are replaced by BUFx24 once the trees stand. The
clock network fell by 1.22 mW, of which 1.04 mW internal; the logic gained
0.28 mW, as the repair after the tree had 2.1 ps less setup to start from.
Kept (commit 832a193).

Step 2: synthesis priced by the workload's activity
---------------------------------------------------

The locked testbench's workload run writes the ports' activity, and
synthesis reads it with a power weight of 1, which prices switching and
leakage against area (the library's clock gates stay barred, so no gate
is added). The synthesized netlist grew from 77,447 to 78,533 cells. The
logic fell by 0.80 mW and the clock network by 0.84 mW, for 1.55 mW in
all; setup at the flow fell to +12.9 ps. Equivalence of the synthesized
and the final netlist with the RTL passed (both exit 0). It was kept at
first (commits 036480c and 6b77035), and dropped once both levels had
been synthesized with it and step 4: the synthesized area grew by 1.4%
(``amberjack_meq``, 11,881 um2) and 2.5% (``amberjack_meq_t12``, 13,404
um2), and the derivative's netlist then filled 63.4% of its fixed core,
over the floorplan check's 63% (``make final-floorplan``). The outline of
the revision is release 1.3's, so the netlist cannot grow (commits 3bbf103
and 6e92ca8).

A 12 x 10 product of registered operands, synthesized alone with one
operand changing in every cycle and the other in every fourth (the lanes'
case), gave the same netlist with the operands in either order: synthesis
encodes the 10-bit sample in radix-4 digits either way, which is already
the operand that holds for four cycles. No change of operand order was
made.

Step 3: sizing and threshold voltage after routing (dropped)
------------------------------------------------------------

The layout tool's own power recovery (``repair_timing -recover_power 100``,
and setup repair with slack to spend) changed no cell on the routed
baseline: it acts only where setup fails. A pass of the project's own then
took each cell with setup slack over a kept margin from SLVT to LVT and to
a smaller drive of its kind, and took the change back where the cell's
paths fell under the margin; spare cells, every cell that drives a clock
net and ``dont_touch`` cells were left out.

- 3a, on the routed layout in the ECO stage (margin 13 ps): 10,405 cells
  to LVT and 6,676 to a smaller drive, in a 20-minute pass. Routing the
  32,826 nets of the 16,490 changed cells again cost the layout 40 ps of
  setup (-26.3 ps after the ECO's repair). Dropped for timing.
- 3b, on global routes before detailed placement (margin 14 ps), with the
  setup repair after it: 8,916 cells to LVT and 6,156 to a smaller drive,
  in 21 minutes; +0.10 mW.
- 3c, on global routes, all cells at once and the changed cells on every
  path under the margin (and the other loads of its nets) taken back, three
  passes in 138 s, then setup repair to the same margin: 8,762 cells
  changed; +0.35 mW.

The leakage fell (2.12 to 2.03 mW at most), but the internal power of the
logic rose: a smaller or slower cell gives slower edges, and the internal
power of the cells that it drives grows with their input slew in the
kit's tables, while the setup repair after the pass sized other cells up
again. Only 3a lowered the total, and only with a layout that misses
setup. Dropped; the flow is unchanged by this step.

Step 4: clock gates for register groups that load rarely
--------------------------------------------------------

Run 018's breakdown found register groups clocked in every cycle that load
far less often. Each got a gate of its own through ``meq_icg`` (commit
4284515, specification section Clocks): the port register of ``smp_data``
(enable ``smp_valid`` at the port), each lane's init address copy (reset,
init and the cycle before it), the scheduler's completion word, and the
register file's read data, ``SYMBOLS``, ``EVENTS`` and tap words, with
``s_axi_rdata`` on a gate of ``aclk``. Each enable holds its register's
reset and clear terms, and every gate opens with ``scan_en``.

The locked testbench passed all twelve runs on the RTL of both levels, and
``signoff run --only lock,design,bench,coverage,mutants`` passed on both
(bench 16 of 16 items, coverage 3 of 3, mutants 2 of 2). The survivors
are those of release 1.3 at their new line numbers, four on
``amberjack_meq`` and five on ``amberjack_meq_t12``, where the bit-19
mutant of ``SYMBOLS`` no longer survives; none lies in a new line. The
register file bench passed on both levels (10,268 checks). Equivalence of
the register file unit against its previous RTL was proved with clock
gates taken as enables (exit 0); the proofs of the input, lane and
scheduler units against their previous RTL gave no answer (exit 2), since
the port register now really differs while ``smp_valid`` is low. A
lockstep testbench of the old and new RTL (not committed) compared every
port and every changed register in 17 runs of a million cycles at
``TAPS`` of 7, 10, 12 and 16, and caught deliberately broken copies of the
scheduler, input and event gates.

Steps 1, 2 and 4 together
-------------------------

Both levels were laid out with steps 1, 2 and 4 at commit 832a193 (the
register file's gates then still without their test enable, which only
scan mode sees) and signed off with ``--only power,slack,ir,placement``,
each in its own output folder:

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - ``power_mw``, baseline (run 018)
     - 87.05
     - 101.21
   * - ``power_mw``, steps 1, 2 and 4
     - 85.52
     - 99.32
   * - goal
     - 80.4
     - 93.0
   * - internal / switching / leakage
     - 30.58 / 23.81 / 2.13
     - 35.66 / 27.22 / 2.44
   * - combinational / sequential / clock
     - 27.64 / 18.56 / 8.21
     - 31.39 / 21.64 / 9.86
   * - lanes / clock tree / sum tree
     - 41.95 / 8.21 / 3.01
     - 48.81 / 9.86 / 3.22
   * - input band / scheduler / register file
     - 1.17 / 0.29 / 0.10 (baseline 1.42 / 0.39 / 0.39)
     - 1.27 / 0.26 / 0.10 (baseline 1.52 / 0.35 / 0.39)
   * - setup at SS / hold at FF (sign-off)
     - +17.7 / +4.5 ps
     - +15.8 / +4.8 ps
   * - cells at the end, SLVT (flow)
     - 88,013, 28.0%
     - 98,116, 28.7%
   * - synthesized cells
     - 80,921 (baseline 77,447)
     - 89,654
   * - IR drop, placement, slack
     - pass
     - pass

The gates of step 4 show in the units they serve (the input band, the
scheduler and the register file fell by 0.65 mW on ``amberjack_meq``), and
the clock network fell by 1.64 mW. The lanes' logic rose by 0.6 mW against
step 2 alone: the synthesized netlist with the new gates came out 2,400
cells larger, as any change of the text draws synthesis's cell order anew.
These are the lowest figures of release 1.4's layouts, but the
derivative's netlist of this flow does not fit its outline (step 2).

Sign-off read hold at FF 3.5 ps and 3.2 ps under the flow's timer (+4.5
against +7.9 ps, +4.8 against +8.0 ps), under the +5 ps goal of the
revision. The ECO stage's last hold repair now aims at 10 ps instead of 8;
its effect at sign-off was not measured in this run.

The flow of main: steps 1 and 4
-------------------------------

Without step 2, both levels were laid out from commit 6e92ca8, with the
ECO stage's last hold repair at 10 ps, and signed off with ``--only
power,slack``, each in its own output folder:

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - ``power_mw`` (baseline, release 1.3)
     - 85.83 (87.05, 87.45)
     - 99.75 (101.21, 101.08)
   * - goal
     - 80.4
     - 93.0
   * - internal / switching / leakage
     - 30.88 / 23.80 / 2.15
     - 35.72 / 27.61 / 2.42
   * - combinational / sequential / clock
     - 28.23 / 18.46 / 8.03
     - 31.79 / 21.73 / 9.80
   * - lanes / clock tree / sum tree
     - 42.34 / 8.03 / 3.10
     - 49.11 / 9.80 / 3.40
   * - input band / scheduler / register file
     - 1.16 / 0.31 / 0.10
     - 1.26 / 0.26 / 0.10
   * - setup at SS / hold at FF (sign-off)
     - +11.0 / +7.8 ps
     - +7.0 / +8.3 ps
   * - setup at SS / hold at FF (flow)
     - +8.1 / +10.0 ps
     - +3.3 / +10.0 ps
   * - synthesized cells, utilization of the core
     - 79,190, 61.6%
     - 87,590, 61.7%
   * - cells at the end, SLVT (flow)
     - 88,313, 28.4%
     - 95,705, 28.5%
   * - ``clk`` registers behind a gate
     - 97.8% (baseline 94.5%)
     - 97.8% (baseline 94.9%)

The floorplan check and the scan shift passed on both levels, and the LEFs
keep release 1.3's SIZE and PIN shapes. The power goals are missed by 5.4
and 6.7 mW, and the derivative's setup at SS (+7.0 ps) misses the +10 ps
goal: its worst paths are the lanes' products, as in the baseline, whose
flow read 11.1 ps where this one reads 3.3 ps; the cause was not traced. These goals stay in
``signoff/pending``. IR drop was not run on these layouts.

``.ci/run`` with an empty environment on a clean clone of commit 96e9271
passed in 1,876 s (levels 1,748 s and 1,872 s side by side), with the
sign-off runs above for part of the time beside it; the aim is 30 minutes.
