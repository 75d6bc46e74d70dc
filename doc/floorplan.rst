Floorplan, power and clocks
===========================

The macro is laid out in the order of its data flow, from the sample ports
on the west edge to the symbol ports on the east edge. It is placed flat, as
one level, with 14 memory macros at ``TAPS = 10``. The scripts in ``flow/``
find every object by query, so the same scripts serve any ``TAPS`` from 6 to
16.

Outline
-------

The core is sized from the synthesized netlist at 62% utilization,
counting the memories, with a 1.5:1 aspect ratio and the long side east to
west. At ``TAPS = 10`` the netlist holds 11,940 um2 of cells and memories
(the memories 1,294 um2), which gives a core of 170.10 x 113.40 um (420 rows
of 3150 sites) and a die of 174.42 x 117.72 um with a 2.16 um margin.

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
what is left. Macros sit on a 2.16 um grid in y, which is both a row and an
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
blocked for routing, so 910 of the 2,726 M7 tracks (33.4%) in ten evenly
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
1.0 mW for each sample memory. A scratch estimate at the typical corner,
with an activity of 0.2, gave 1.43% on VDD and 1.72% on VSS. The figure from
the sign-off run is in the README.

Clocks
------

``clk`` and ``aclk`` each have their own tree from their pins on the south
edge. The memories' clock pins, behind their wrappers' clock gates, hang on
the register tree rather than a tree of their own, so they are clocked with
their registers. The clock gates of the register groups sit at the leaves.
``aclk`` is balanced against ``clk`` because the two exchange requests
through synchronous paths.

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
     - 222.2 ps
     - 24.3 ps
   * - ``aclk``
     - SS
     - 68
     - 220.6 ps
     - 1.0 ps
   * - ``clk``
     - FF
     - 10,707
     - 133.8 ps
     - 22.3 ps
   * - ``aclk``
     - FF
     - 68
     - 129.5 ps
     - 1.1 ps

These figures are from ``make clock-report`` on the routed layout of run
003. The tap memories' clock pins arrive 14 to 22 ps before the registers'
mean at SS.

The registered symbol enable has one copy per lane, per phase tracker and
for each other unit, so that each copy drives one region. It reaches 249
clock gate enables and 133 register inputs.

Scan
----

Every flip-flop but the first two stages of each reset synchronizer is
swapped to the kit's scan flip-flop after the floorplan and stitched by
location after a first global placement into eight chains: seven of 1,529
or 1,530 flip-flops on ``clk`` and one of 66 on ``aclk``. ``scan_out`` is
ANDed with ``scan_en``, so it is 0 in functional mode. The chain order,
with the inversion at each flip-flop, is written beside the placed layout
for the scan shift simulation.
