Floorplan, power and clocks
===========================

The macro is laid out in the order of its data flow, from the sample ports
on the west edge to the symbol ports on the east edge. It is placed flat, as
one level, with 14 memory macros at ``TAPS = 10``. The scripts in ``flow/``
find every object by query, so the same scripts serve any ``TAPS`` from 6 to
16.

Outline
-------

The outline is fixed in the flow settings and every later synthesis, ECO
or layout must fit into it. It was derived from the netlist frozen with the
RTL (commit 2a1e9c9, ``TAPS = 10``) at the specification's starting
utilization of 62%, counting the memories, with a 1.5:1 aspect ratio and
the long side east to west. That netlist holds 11,940 um2 of cells and
memories (the memories 1,294 um2), so the core needs 19,258 um2, which
rounds to 420 rows of 3,150 sites: a core of 170.10 x 113.40 um (19,289 um2)
and a die of 174.42 x 117.72 um (20,533 um2) with a 2.16 um margin. The
floorplan check holds the placed and the finished layout to these figures.
The finished layout of run 007 fills 70.8% of the core with cells, taps and
memories.

.. image:: placement.png
   :width: 600

The placement of run 013, coloured by unit, with the spare clusters in
black: input and sample memories (blue, west), the ten lanes (two shades of
orange, five rows of two around the tap memories), the sum tree (green
strip), the phase trackers (purple, east) with the output registers (red),
and the AXI engine with the register file (teal strip, south). Cells that synthesis named take the unit
of most of their neighbours; the few left are grey. The hatched stripes are
the reserved M7 bands.

The bands below have the widths that the floorplan script gave in run 007.

.. list-table::
   :header-rows: 1

   * - band, west to east
     - width
     - contents
   * - input
     - 7.3 um
     - the four sample memories in a column against the west edge, mirrored
       so that their pins (all on M4 at one edge) face east, with the port,
       enable and bus registers
   * - lanes
     - 122.0 um
     - five rows, each a pair of lanes ``2p`` and ``2p+1`` whose tap
       memories stand back to back in the middle of the band, each with its
       pins facing its own lane's logic
   * - sum tree
     - 2.9 um
     - fenced east of the lane array so that the root of the tree faces the
       phase trackers
   * - phase trackers and output
     - 37.9 um
     - the four trackers from north to south and the symbol registers
       against the east edge

The AXI engine and the register file are fenced into a strip along the
south edge, east of the middle, behind their pins. Band widths follow each
unit's share of the area at the core's utilization, and the lane band takes
what is left. The fenced sum strip, some fifty sites wide, gets 1.1 times
its share, because placement sizes its cells up and the legalizer found
no place for eight of its flip-flops in a strip at the bare share (run
021). Macros sit on a 2.16 um grid in y, which is both a row and an
M4 track step, with a 2.16 um halo, and the sample memories stand flush with
the core's edge so that no short row without a tap cell is left beside them.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
   * - ``smp_valid``, ``smp_en``, ``smp_data``
     - west, clear of the sample memories
     - M4
   * - ``sym_valid``, ``sym_data``
     - east
     - M4
   * - ``s_axi_*``, ``scan_*``
     - south
     - M5
   * - ``clk``, ``rst_n``, ``aclk``, ``aresetn``
     - south, near the middle
     - M5

Routing layers and the M7 reservation
-------------------------------------

Signals use M2 to M7 and clocks M4 to M7. M8 and M9 are left to the chip.
Every 272nd M7 track starts a period of which the middle 91 tracks are
blocked for routing, so 910 of the 2,725 M7 tracks of the layout (33.4%) in ten evenly
spaced vertical bands stay free for the chip's packet buses. The LEF leaves
these bands without obstruction.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
   * - M1, M2
     - horizontal
     - rails
     - 0.27 um rows
   * - M5
     - vertical
     - 0.120 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - two pairs in each gap between reserved bands

The macro's supply pins are its M7 straps. M6 connects to M7 with a cut
pitch that keeps the V6 vias 45 nm apart. The grid was sized for 2% static
drop per rail at the workload's power, with 2.5 mW for each tap memory and
1.0 mW for each sample memory. Sign-off reads 1.26% on VDD and 1.37% on
VSS at the typical corner with the workload's activity, worst at the sample
memory of stream 0 (run 007).

Clocks
------

``clk`` and ``aclk`` each have their own tree from their pins on the south
edge. The clock gates of the register groups sit at the leaves. ``aclk`` is
balanced against ``clk`` because the two exchange requests through
synchronous paths. The tree stage brings the two mean insertion delays
within 12 ps of each other with whole delay buffers at the earlier root, on
estimated wires. The ECO stage measures them again on extracted wires and
resizes those buffers, one at a time, while the gap at SS is over 5 ps and
a resize narrows it. The clock report holds the gap within 15 ps at every
corner.

Each gated branch is a tree of its own, whose root cell the tree builder
takes from the same setting as the clock roots. Since release 1.4 that
cell is a BUFx8, the size of a leaf, as a branch holds about 15 sinks, and
the roots on the ``clk`` and ``aclk`` pins are replaced by BUFx24 once the
trees stand. With BUFx24 at all 222 gated roots the clock network of
``amberjack_meq`` drew 9.85 mW, and 8.64 mW with BUFx8 (run 019).

The memories' clock pins, behind their wrappers' clock gates, hang on the
register tree rather than a tree of their own. A memory asks for 50 ps of
hold at every input, where a flip-flop asks for about 5 ps, so after the
tree is built each memory's clock gate is moved up its branch, one buffer
stage at a time, while the hold slack into the memory is under 10 ps. A
step is taken back if the setup slack into the memory or into the gate's
enable would fall under 30 ps, the hold slack of the read paths under
15 ps, or any worst slack of the design by over 1 ps. Six memories moved
one stage. The clock report allows a memory clock to lead the registers'
mean by up to 80 ps and to lag it by up to 10 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean insertion
     - skew
   * - ``clk``
     - SS
     - 10,707
     - 223.0 ps
     - 27.1 ps
   * - ``aclk``
     - SS
     - 68
     - 221.6 ps
     - 0.9 ps
   * - ``clk``
     - FF
     - 10,707
     - 134.4 ps
     - 25.1 ps
   * - ``aclk``
     - FF
     - 68
     - 130.0 ps
     - 1.3 ps

These figures are from ``make clock-report`` on the layout of run 007. The
memory clocks arrive from 57.6 ps before to 1.8 ps after the registers'
mean at SS, the earliest those of the moved gates.

The registered symbol enable has one copy per lane, per phase tracker and
for each other unit, so that each copy drives one region. It reaches 249
clock gate enables, 133 register inputs and one port (``sym_valid``).

Scan
----

Every flip-flop but the first two stages of each reset synchronizer is
swapped to the kit's scan flip-flop after the floorplan and stitched by
location after a first global placement into eight chains: seven of 1,552
or 1,553 flip-flops on ``clk``, the spare flip-flops among them, and one of 66
on ``aclk`` (run 013). Once the clock
tree is built, the chains are stitched again leaf by leaf, with the same
lengths: the leaves of a chain follow each other in a snake by their
centroid, and the flops of a leaf in a snake of two-row bands. A chain then
changes leaf about once in 16 flip-flops, and the short QN to SI paths need
hold cells only where they step to a later leaf. ``scan_out`` is ANDed
with ``scan_en``, so it is 0 in functional mode. The chain order, with the
inversion at each flip-flop, is written beside the routed layout for the
scan shift simulation and the floorplan check.

Spare cells
-----------

Both levels carry spare cells from release 1.2 on, so that a late
functional fix can be made in the metal layers alone. The spares are kit
cells in clusters of 15 on a regular grid over the whole core. They join
the netlist at the floorplan stage and are placed and fixed after the scan
swap, before global placement, so the placer works round them.

.. list-table::
   :header-rows: 1

   * - cell
     - kit cell
     - inputs
   * - ``inv_small``, ``inv_large``
     - ``INVx1`` LVT, ``INVx4`` SLVT
     - low
   * - ``buf_small``, ``buf_large``
     - ``BUFx2`` LVT, ``BUFx4f`` SLVT
     - low
   * - ``nand2``, ``nor2``
     - ``NAND2x1`` SLVT, ``NOR2x1`` LVT
     - high, low
   * - ``aoi22``, ``oai22``
     - ``AOI22x1`` SLVT, ``OAI22x1`` LVT
     - high, low
   * - ``xor2``
     - ``XOR2x1`` SLVT
     - low
   * - ``hold``
     - ``HB1xp67`` LVT, the flow's hold cell
     - low
   * - ``flop0``, ``flop1``
     - ``SDFHx1`` LVT
     - D low, SE on ``scan_en``, CLK on ``clk``
   * - ``gate``
     - ``ICGx2`` LVT
     - CLK on ``clk``, ENA low, SE on ``scan_en``, output open
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - none

Every spare input is tied through the cluster's own tie cells (nets
``spare_<cluster>_low`` and ``spare_<cluster>_high``), and every spare
output is open. A cluster takes two rows, the ten logic cells in the lower
one and the flip-flops, their clock gate and the ties in the upper one,
4.05 x 0.54 um. Half of the logic cells are SLVT, so that a fix on a lane
path can meet its timing without a resize, which a metal-only change
cannot make. Cells are named ``spare_<cluster>_<cell>``, and a cluster
``x<column>y<row>`` counts its column from the west and its row from the
south.

The spare flip-flops are scan flip-flops on ``clk``, with their D tied low,
stitched into the chains like every other scan flip-flop, so they are
clocked registers to the timer in both modes. The plan put them behind the
cluster's clock gate, with its enable tied low and its test enable on
``scan_en``, so that they would draw no clock power in functional mode. On
the first routed layout with spares (run 013) sign-off's constrained check
then failed in both modes: the timer holds a gate whose inputs are constant
closed in functional mode, and passes no rising edge through a gate whose
test enable is held at 1 in shift mode, so the spare flip-flops were
unclocked and the 79 scan inputs after them unconstrained. The flip-flops
therefore take ``clk`` itself, and the clock gate stands beside them with
its output open, for a fix that needs a gated register. The 160 spare
flip-flops of ``amberjack_meq`` and 180 of the derivative draw clock power
in functional mode (run 013 gives the power). The spare flip-flops are sinks of the
clock tree like every other flip-flop, and the tree builder gives them
leaves of their own with no clock gate above them. The spare clock gates are
left out of the tree's balancing and each hangs on the leaf of its nearest
flip-flop once the tree stands. With the 80 gates of ``amberjack_meq`` in
the tree's balancing, the worst setup slack after the tree stage's repair
was -9.3 ps at the flow's own timer, against -2.1 ps with the gates hung on
the leaves afterwards. Hung on the nearest leaf with no gate above it, the
spare flip-flops gave sign-off 186 ps of clock slew and a port register
89 ps of skew, since few such leaves exist (run 013).

Pitch and reach
~~~~~~~~~~~~~~~

A fix through a spare at a Manhattan distance d from the cells it joins
adds about 2d of wire, 0.35 fF per um of d, and at SS an SLVT inverter of
size 1 takes about 4.3 ps per fF and a buffer of size 2 about 2.2 ps (the
kit's tables at 20 ps input slew). At 20 um such a fix pays 7 fF, about
15 ps through a buffer, which is about all that a lane path can give, so
the grid is set to keep every logic cell within 20 um of a cluster. The
grid has 10 columns and 8 rows on ``amberjack_meq`` and 10 by 9 on the
derivative, with the outer columns and rows half a band inside the core's
edge: the first column stands in the input band (3.3 um from the west
edge) and the first row in the register strip (1.62 um from the south
edge). A grid point on a memory or a tap takes the nearest free place of
two rows within 12 um, and no cluster straddles the edge of a fenced
region. The floorplan check holds the layout to the grid, the mix, the
ties and the reach, and requires a cluster in every lane region and
tracker region, the register strip, the input band and the area of the
scheduler's cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - grid, pitch
     - 10 x 8, 18.17 x 15.74 um
     - 10 x 9, 19.25 x 14.58 um
   * - clusters, cells
     - 80, 1,200
     - 90, 1,350
   * - spare area
     - 169.1 um2
     - 190.3 um2
   * - share of the logic cells
     - 1.37% of 87,580 (run 013)
     - 1.39% of 96,994 (run 013)
   * - SLVT cells among the spares
     - 400
     - 450
   * - reach, largest distance of a logic cell to a cluster
     - 18.7 um (run 013)
     - 16.9 um (run 013)

The share counts the logic cells of the finished layout (every kit cell but
fillers, decaps and taps). The tables of every cluster with its place and
unit region are written from the finished layout by ``make spare-tables``
into ``doc/spares_amberjack_meq.rst`` and ``doc/spares_amberjack_meq_t12.rst``.

Decap
-----

Kit decap cells carry metal 1 of their own and no signal pin, so they go in
after the repair on global routes and before detailed routing, on free
sites. Sites within four sites of every flip-flop and clock gate, and
strips 3 um wide beside every memory, stay free for the ECO stage's sizing
and hold cells. The free gaps are filled in order of their nearness to a
clock-tree buffer, in 5 um steps, with those of the lane array one step
ahead, the widest decap cell first, up to the decap share of the free
area. After routing, plain fillers fill the rest.

The ECO stage places its new cells with every other cell locked, so their
distance from the cells on their nets and the ECO's hold slack show whether
the decaps took the room it needs. Routed from one tree stage of
``amberjack_meq`` with no decap, half the free area and all of it (70.1%
of the free area once the kept sites are left out), the ECO placed 544, 542
and 541 new cells at 2.68, 2.90 and 2.92 um from their nets' cells on
average, 65, 65 and 63 of them over 5 um, and ended at +8.0 ps of hold at FF
each time; sign-off read the same setup and hold with no decap and with
half (run 013). Since the kept sites leave the ECO its room at any share,
the share is set at half of the free area, which leaves the other half to
a later ECO that places cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - decap cells
     - 15,060
     - 17,235
   * - decap area
     - 1,986.4 um2
     - 2,288.4 um2
   * - share of the free area
     - 49.8% of 3,987.4 um2
     - 50.1% of 4,565.5 um2

The figures are those of the finished layouts of commit b10e104 (run 014),
from the tables that ``make spare-tables`` writes, which give them by unit
region too. The free area is the core less the memories with their halos
and less every cell but fillers and decaps.

Power
-----

The block's power at the sustained workload is that of sign-off's power
check: TT, the workload run on the final netlist, extracted parasitics,
and each memory at the specified 2.5 mW (register file macro) or 1.0 mW
(single-port macro) in place of its Liberty internal power.
``make power-breakdown`` sums the check's ``power/instances.tsv`` by unit
(``scripts/power_breakdown.py``). Named cells go by their hierarchy, and
unnamed cells by the registers, memories and clock gates that their
outputs reach through logic. It also gives the share of registers behind a
clock gate, each gate's duty and the register groups that load less often
than their clock pins toggle.

The budget below is that of the folded RTL of release 1.4 through the
unchanged flow of release 1.3, the baseline of the power work (run 018).

.. list-table::
   :header-rows: 1

   * - group
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - total (``power_mw``)
     - 87.05 mW
     - 101.21 mW
   * - memories (macro group)
     - 31.11 mW
     - 36.42 mW
   * - combinational
     - 27.05 mW
     - 32.16 mW
   * - sequential
     - 19.03 mW
     - 21.91 mW
   * - clock network (buffers and gates)
     - 9.85 mW
     - 10.72 mW
   * - internal, switching, leakage
     - 32.28, 23.64, 2.12 mW (and 29.0 mW of memories)
     - 37.25, 27.54, 2.43 mW (and 34.0 mW)

.. list-table::
   :header-rows: 1

   * - unit
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - MAC lanes, all
     - 41.32 mW (3.85 to 4.41 mW a lane)
     - 49.17 mW (3.77 to 4.41 mW a lane)
   * - clock tree buffers and gates
     - 9.85 mW
     - 10.72 mW
   * - sum tree
     - 2.90 mW
     - 3.25 mW
   * - input band
     - 1.42 mW
     - 1.52 mW
   * - phase trackers
     - 1.34 mW
     - 1.34 mW
   * - scheduler, register file, output, synchronizers
     - 0.83 mW
     - 0.79 mW
   * - spare cells
     - 0.35 mW
     - 0.39 mW
   * - port buffers
     - 0.04 mW
     - 0.04 mW

The lanes hold about 70% of the power outside the memories. In each lane
the update products (``u_ii`` to ``u_iq``) and their logic draw about
1.1 mW, the filter products (``m_ii`` to ``m_qi``) about 0.7 mW, and the
registers of the two pipelines, clocked in every cycle, about 1.25 mW. The
lanes are busy in every cycle by design, so neither gating nor a choice
of operand saves much there: synthesis already encodes the sample, which
holds for four cycles, in radix-4 digits, and a test of a 12 x 10 product
with the operands swapped gave the same netlist. Of the 10,867 ``clk``
registers, 10,272 (94.5%) sit behind a clock gate. The register groups
that are clocked in every cycle but load far less often are the port
register of ``smp_data`` (0.29 mW of clock pins), the lanes' init
address copies (0.09 mW), the scheduler's completion word (0.09 mW) and
the register file's read data, counters and tap words (0.30 mW together);
the spare flip-flops (0.30 mW) stay on the clock for scan and for metal
fixes. The clock network's own buffers draw 4.7 mW of internal power, and
222 of them were BUFx24 cells at the roots of gated branches of about 15
sinks.

The work was ranked by this budget: the clock network, the logic's
switching (synthesis priced by the workload's activity), the rarely
loaded register groups, and the sizing and threshold voltage of cells with
slack. Run 019 records each step. The clock tree's root cell and the
register groups' gates were kept. Synthesis priced by activity saved
1.55 mW on ``amberjack_meq`` but grew the netlists past what the fixed
outline holds at its starting utilization, and the sizing recovery raised
the internal power of the cells driven by the smaller and slower cells more
than it saved, so both were dropped. The kept steps took ``amberjack_meq``
to 85.83 mW and ``amberjack_meq_t12`` to 99.75 mW, short of the 80.4 and
93.0 mW that release 1.4 aims at (``signoff/pending``).

Placement and every later layout step price power by the port activity of
the locked testbench's workload run, against area, so that the nets and
cells that toggle most are kept short and small. On the RTL of run 021 this
took the derivative from 100.76 to 99.48 mW, from the clock network, the
registers and the logic alike, and the flow's setup at SS from +9.5 to
+15.7 ps; ``amberjack_meq`` read 83.78 mW. Pricing power from the layout
tool's own estimate instead, without the workload, raised both levels by
about 1 mW and was dropped (run 021).

Derivative amberjack_meq_t12
----------------------------

The derivative level ``amberjack_meq_t12`` is the same frozen RTL at the
planned ``TAPS = 12``, built by the same scripts with its own settings
(``flow/amberjack_meq_t12.tcl``), which give the outline and the wrapper's
instance name and leave every other setting as above.

Derivative outline
~~~~~~~~~~~~~~~~~~

The outline was derived as for ``amberjack_meq``, from the derivative's own
netlist at 62%, with a 1.5:1 aspect ratio and the long side east to west
(run 010). The netlist holds 13,340 um2 of cells and memories (the 16
memories 1,498 um2), so the core needs 21,516 um2. Whole rows and sites at
1.5:1 step by two rows; 442 rows give 21,363 um2, too little, and 444 rows
of 3,330 sites give a core of 179.82 x 119.88 um (21,557 um2) and a die of
184.14 x 124.20 um (22,870 um2), under the goal of 22,900 um2. The
floorplan check holds the placed and the finished layout to these figures.
The finished layout of run 011 fills 70.7% of the core with cells, taps and
memories.

.. image:: placement_t12.png
   :width: 600

The placement of run 013, coloured as above: twelve lanes in six rows of
two.

Lane array
~~~~~~~~~~

The twelve lanes stand in six rows, each a back-to-back pair ``2p`` and
``2p+1`` as in ``amberjack_meq``: the two tap memories of a row stand in the
middle of the lane band, each with its pins facing its own lane's logic,
and the twelve memories form one column. Three lanes to a row would leave
one lane of each row without a back-to-back partner, and four to a row (run
001) needs two memory columns, with the western pairs' results crossing
the eastern pairs' logic on their way to the sum tree. With two lanes to a
row, each lane's result and its update from the trackers cross at most one
other lane.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - cells
     - share of its area at the floorplan
   * - each lane
     - 67.5 x 20.0 um
     - 5,010 to 5,917
     - 58 to 64%
   * - sum tree
     - 2.8 x 116.6 um
     - 1,265
     - 64%
   * - each phase tracker
     - 35.5 x 30.0 um
     - 4,679 to 5,032
     - 57 to 61%
   * - AXI and registers
     - 74.9 x 3.2 um
     - 933
     - 56%

The rows are 20.0 um apart, 2.7 um less than in ``amberjack_meq``, and the
tap memories (16.8 um tall) stand 3.2 um apart in their column, under the
sum of two halos; the floorplan check finds no row inside a keep-out and no
row piece under 14 um.

.. list-table::
   :header-rows: 1

   * - band, west to east
     - width
   * - input
     - 6.6 um
   * - lanes
     - 134.9 um
   * - sum tree
     - 2.8 um
   * - phase trackers and output
     - 35.5 um

Pins are on the same edges and layers as for ``amberjack_meq``, each
stream in its own quarter of the 119.88 um core height.

M7 bands and power grid
~~~~~~~~~~~~~~~~~~~~~~~

The die is 184.14 um wide, so it has 2,877 M7 tracks. Every 287th track
starts a period of which the middle 96 tracks are blocked for routing: 960
tracks (33.4%) in ten vertical bands 6.112 um wide, repeating every
18.368 um. The integration notes give their coordinates.

The power grid has the same layers, widths and pitches as that of
``amberjack_meq``, with two pairs of M7 straps in each gap between bands.
It was held to 2% static drop per rail with the statement of work's memory
power, 12 x 2.5 mW for the tap memories and 4 x 1.0 mW for the sample
memories (34 mW). Sign-off read 0.92% on VDD and 0.88% on VSS at the typical corner with
the workload's activity (run 011).

Clocks and scan
~~~~~~~~~~~~~~~

The trees are built as for ``amberjack_meq``. Seven of the 16 memories'
clock gates moved one stage up their branch (four tap memories and three
sample memories).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean insertion
     - skew
   * - ``clk``
     - SS
     - 12,155
     - 237.5 ps
     - 25.7 ps
   * - ``aclk``
     - SS
     - 68
     - 246.8 ps
     - 0.7 ps
   * - ``clk``
     - FF
     - 12,155
     - 143.9 ps
     - 21.1 ps
   * - ``aclk``
     - FF
     - 68
     - 145.5 ps
     - 1.1 ps

These figures are from ``make clock-report`` on the layout of run 011. The
memory clocks arrive from 57.0 ps before to 3.2 ps after the registers'
mean at SS, the earliest those of the moved gates. The symbol enable
reaches 287 clock gate enables, 135 register inputs and one port.

The eight scan chains are seven of 1,761 or 1,762 flip-flops on ``clk``,
16 to 36 of them spares, and one of 66 on ``aclk`` (run 013).
