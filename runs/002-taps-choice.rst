Run 002: choice of TAPS and the lane array at TAPS = 10
========================================================

The first full synthesis (run 001, RTL at TAPS = 12) gave 87,978 cells and
91,366 placed cells, 11% above the statement of work's estimate of about
82,000 placed cells. The tap count sets the size, so synthesis was repeated
with the parameter overridden in scratch runs, and TAPS = 10 was placed with
the same flow.

.. list-table::
   :header-rows: 1

   * - TAPS
     - synthesized cells
     - placed cells
     - memories
     - placed WNS at SS
   * - 10
     - 79,224
     - 82,519
     - 14
     - +20.9 ps
   * - 11
     - 84,438
     - not placed (about 87,800 by the ratio at 10 and 12)
     - 15
     -
   * - 12
     - 87,978
     - 91,366
     - 16
     - +7.5 ps

TAPS = 10 comes nearest 82,000 placed cells and was made the RTL default
(commit 2a1e9c9). The test vectors were generated for it, and the workload
keeps 2,000 symbols. Its model MSE falls from -34.5 to -35.0 dB over the
first 500 symbols to -38.9 to -39.4 dB over the last 500, with no symbol
errors there.

Lane array
----------

With four lanes to a row, ten lanes made rows of 4, 4 and 2, and the
floorplan check failed on lane 6:

.. code-block:: text

   FAIL  tap memory 6 pins face its lane: pins west, lane logic to the east

The half-empty third row pulled the logic of lanes 6 and 7 away from their
memories. Five rows of one back-to-back pair each (commit c465252) put
every memory in a column at the middle of the lane band, with its pins
facing its own lane, and every lane region at 59 to 62% of its area.

.. code-block:: text

   core 170.100 x 113.400 um, 420 rows of 3150 sites, utilization 61.9%
   bands: input 7.3 um, lanes 122.0 um, sum 2.9 um, trackers 37.9 um
   threshold mix: 22479 of 82519 cells SLVT (27.2%), 0 swapped back to LVT
   worst slack max 20.91
   PASSED: 0 check(s) failed

Not checked at this point: clock tree, routing and hold, which later runs
cover.
