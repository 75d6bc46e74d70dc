Run 001: trial synthesis and placement at TAPS = 12
====================================================

The full design at the planned TAPS = 12 (RTL at commit 1810fad) was
synthesized at the slow corner with LVT and SLVT cells and placed on the
designed floorplan, with scan flip-flops, clock gates, 5% OCV and 20 ps of
setup uncertainty, and ideal clocks.

.. code-block:: text

   86972 cells, 12223 of them registers, area 13008.0; the clock of 667 ps is met with 1 ps to spare
   SLVT: 18924 of 86956 cells, 21.8%

Two placements decided something before the figures below.

- Timing repair with every threshold allowed took SLVT to 37.8% of the
  cells, above the statement of work's 32%. Placement now repairs without
  threshold swaps first, swaps only if setup still fails, and swaps SLVT
  cells back to LVT above 29%.
- Left free, the placer pulled the sum tree and the AXI engine with the
  register file into the middle of the lanes that they serve. Regions in
  the layout tool are always fences, so these two are fenced into a strip
  east of the lane array and a strip along the south edge, and the lane
  and phase tracker regions only seed the placement and are then removed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 87,978 (12,223 registers, 13,078 um2), SLVT 22.8%
   * - placed cells
     - 91,366, SLVT 29.0%
   * - die and core
     - 184.14 x 124.20 um, core 179.82 x 119.88 um
   * - utilization
     - 61.9% at the floorplan, 68.1% after placement
   * - WNS and TNS at SS
     - +7.5 ps and 0 (``clk``), +272.8 ps and 0 (``aclk``)
   * - M7 reserved
     - 960 of 2,877 tracks (33.4%) in 10 bands

The worst paths start at a lane's FIR or error select and end in its
multiplier registers, 18 to 20 stages deep:

.. code-block:: text

   7.53   g_lane[11].g_sample[2].fir_word[0] -> m_ii[17]
   11.60  g_lane[8].multiply_stream[2]      -> m_iq[12]
   12.26  g_lane[6].update_error[1]         -> u_iq[20]
   12.57  g_pll[2].sine[2]                  -> y_q_sin[16]

The cell count was 11% above the estimate, which led to run 002.
