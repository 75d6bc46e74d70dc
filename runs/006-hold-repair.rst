Run 006: hold repair at its cause
=================================

The layout of run 004 grew from 82,519 placed cells to 91,287 at the end,
and most of the growth was hold cells. Both layouts below were built by the
committed flow on this machine: the first at commit 21fa12e (the flow of
run 004, rebuilt with the same slack and cell count), the second at commit
dc7629f. ``make hold-report`` follows each hold cell down to the pins that
it delays and counts it under the kind of the first one.

Measurement
-----------

.. code-block:: text

   hold cells of build/base_backend/final.odb          (commit 21fa12e)
   kind            cells   area um2   binding mode at ff: func shift both untimed
   scan             5271      318.6   0 20 5251 0
   data             1158       75.0   0 0 1158 0
   memory            644       51.5   0 0 644 0
   logic              84        5.3   0 0 0 0
   total            7157      450.3
   scan inputs by chain: 0:932 1:685 2:887 3:620 4:1039 5:641 6:465 7:2

The kit's scan flip-flop checks hold at its SI pin whatever ``scan_en``
holds, so the scan inputs are timed, with the same margin, in both modes
(the mode column gives the mode with the smaller slack; 20 scan inputs bind
in ``shift``, where the chain inputs from the ports are timed). In this
first measurement the 134 cells that the ECO put behind input ports are
counted under ``data``. Hold cells came from three places in the flow:

.. list-table::
   :header-rows: 1

   * - stage
     - hold cells, commit 21fa12e
     - hold cells, commit dc7629f
   * - clock tree
     - 4,011 (3,082 endpoints missed hold)
     - 876 (773 endpoints)
   * - global route
     - 1,523, of which 1,499 for 80 endpoints
     - 103
   * - ECO
     - 1,430 for 0 failing endpoints, and 134 at input ports
     - 322, and 184 at input ports

Causes and fixes
----------------

Scan inputs. The chains were stitched by location before the clock tree,
in bins of eight rows, so a chain changed leaf of the tree every few flops.
Wherever the next flop's clock came later than its predecessor's by more
than the 15 ps that the short QN to SI path has in hand, the path missed
hold. The chains are now stitched again once the tree stands, leaf by
leaf: the leaves of a chain follow each other in a snake by their centroid,
and the flops of a leaf in a snake of two-row bands. A chain now changes
leaf about once in 16 flops (88 to 103 leaves in a chain of 1,529), and no
step is longer than 38 um. A first try that also ordered the leaves by
clock arrival made steps of up to 100 um and took 40 ps of setup from the
flops whose QN nets carry the SI wire (setup at SS -47.5 ps after the
stitch against -6.9 ps before), so place comes first.

Memory pins. A memory asks for 50 ps of hold at every input, where a
flip-flop asks for about 5 ps, and each memory's clock came through its own
clock gate one stage below the registers' leaves, so it arrived with or
after its drivers. Each memory's clock gate is now moved up its branch of
the tree, one buffer stage at a time, while the hold slack into the memory
is under 10 ps, and a step is taken back if it brings the setup slack into
the memory or into the gate's enable under 30 ps, the read paths' hold
slack under 15 ps, or any worst slack of the design down by over 1 ps. Six
of the 14 memories moved (lanes 6, 7 and 8 and three sample memories by one
stage each); the others stopped because the extra load on the upper net
shifted other branches.

Padding. The repair also pads endpoints that already meet the hold margin,
for up to 0.6% of the area a call; that gave the 1,499 and 1,430 cells
above. Hold repair now works only on endpoints that miss the margin. The
ECO aims at 8 ps, 3 ps further than the earlier stages, because sign-off
read the worst hold 1.1 ps under the flow's timer on the first layout of
the new flow (+3.9 ps against +5.0 ps, clk to aclk paths in the register
file) and flat timing at the chip reads hold inside a block a few ps worse.

.. code-block:: text

   tree built             ss setup  -6.9 tns   -43.9   hold -26.4   ff hold -24.0 tns -12204.7
   chains stitched again  ss setup -14.2 tns  -350.3   hold -26.4   ff hold -23.9 tns  -8015.2
   memory clocks moved    ss setup -14.5 tns  -458.6   hold -27.9   ff hold -24.5 tns  -5750.0
   repaired               ss setup  +6.6                hold +17.0   ff hold  +5.0

Result
------

.. code-block:: text

   hold cells of build/backend/final.odb               (commit dc7629f)
   kind            cells   area um2   binding mode at ff: func shift both untimed
   scan              490       29.9   0 18 472 0
   data              461       34.7   0 0 461 0
   memory            340       26.9   0 0 340 0
   input             184       10.7   0 0 184 0
   logic              19        1.3   0 0 0 0
   total            1494      103.5
   scan inputs by chain: 0:102 1:50 2:81 3:54 4:110 5:60 6:31 7:2

.. list-table::
   :header-rows: 1

   * - figure
     - commit 21fa12e (run 004)
     - commit dc7629f (run 007)
   * - hold cells
     - 7,157 (450 um2)
     - 1,494 (104 um2)
   * - cells (no taps or fillers)
     - 91,287
     - 85,978
   * - cell area (sign-off)
     - 12,614 um2
     - 12,280 um2
   * - utilization at the end
     - 72.5%
     - 70.8%
   * - setup slack at SS (sign-off)
     - +9.5 ps
     - +9.7 ps
   * - hold slack at FF (sign-off)
     - +6.6 ps
     - +6.3 ps
   * - power at the workload (sign-off)
     - 87.1 mW
     - 86.9 mW

Utilization counts cells, taps and memories against the core, without
fillers, from the floorplan check. The layout of commit dc7629f is kept,
and passed the whole sign-off in run 007; the one of commit 21fa12e passed
it in run 004.

The remaining scan hold cells sit at steps between leaves whose clocks
differ, and the data-pin cells on paths between registers under different
clock gates. Ordering the leaves by arrival as well as by place would
remove more scan cells at the price of longer SI wires, which was not
pursued.
