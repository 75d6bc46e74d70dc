Run 003: first routed layout and first whole sign-off
======================================================

The placement of run 002 was taken through the clock trees, routing, the
ECO stage, fill and GDS with the back-end scripts of commit 427f814, and the
whole sign-off ran once on that layout. It took 44 minutes and gave SIGNOFF
FAIL with 24 checks passed.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 2 constant outputs not listed: s_axi_bresp[0], s_axi_rresp[0]
         fail unread_input: 26 unread inputs not listed: s_axi_araddr[0], s_axi_araddr[1], ...
   FAIL  parasitics   0 of 3 items passed
         fail SS: 678 of 97250 loaded nets have no or partial parasitics (unrouted or open?)
   ERROR power        the parasitics do not fit the layout (instance s_axi_araddr\[2\]_input14693:A not found)
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for amberjack_meq
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   figures: setup_slack_ns=0.009503 hold_slack_ns=0.006567 cell_area_um2=12614 core_area_um2=19289

Causes and fixes:

- The buffers that the clock-tree stage puts at ports wired straight to
  logic were named after the port bit, brackets included. The extracted
  parasitics escape those brackets, and the sign-off tools could not find
  the instances again, so 678 nets (the ports and their buffers) had no
  parasitics and power and IR could not run. The buffers are now named
  without brackets (commit b0bc06d), which changes no cell or
  wire.
- The AXI byte-address bits, the write-data bits that no register field
  holds and the low response bit (only OKAY and SLVERR are answered) are
  now listed as allowed, each with its reason.
- The record row is written by the next whole run, with ``--record``.

Slack was met at every corner in both modes (setup +9.5 ps at SS, hold
+6.6 ps at FF), routing and DRC were clean, and every other check passed,
so the layout stands and the next run repeats the back end with the renamed
buffers. Not judged in this run: power and IR drop.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - clock tree
     - +4.4 ps
     - +5.0 ps
     - 3,988 hold buffers
   * - global route, repaired
     - -3.0 ps
     - +5.0 ps
     - overflow 66 tracks before repair
   * - detailed route
     - +3.2 ps
     - +5.1 ps
     - 0 router violations
   * - ECO
     - +5.7 ps
     - +6.6 ps
     - SLVT 24.5% of 90,677 cells
