Run 005: the project's own checks on the routed layout
=======================================================

These checks measure what the sign-off command does not. Each ran on the
layout of run 004 (or, where stated, of the flow before it), and each was
run once on a deliberately bad input to see it fail. The bad inputs were
made in scratch folders under ``build/`` and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - check
     - result
     - seen to fail on
   * - ``make equiv``
     - synthesized and final netlists EQUIVALENT to the RTL (exit 0), 14
       memories compared at their pins, 43 to 52 s each
     - the NOR2 driving ``sym_valid`` changed to a NAND2: NOT-EQUIVALENT
       (exit 1), with that gate named
   * - ``make scan-sim``
     - every chain shifts 0110 1001, a walking one, a walking zero and 64
       random bits with 0 wrong bits; chains of 1,529, 1,530 and 66
       flip-flops
     - chain 3 with one link bypassed: 108 of 192 bits wrong
   * - ``make xcheck``
     - no unknown control output in 1,900 cycles after reset with
       ``smp_en`` low through reset and 200 cycles, on the RTL and on the
       synthesized netlist started from X
     - an RTL copy without the reset of the AXI response code:
       ``bresp`` and ``rresp`` unknown for 41 cycles
   * - ``make vt-share``
     - SLVT 24.4% of 91,287 cells
     - a DEF with every fifth LVT cell made SLVT: 41.8%
   * - ``make check-floorplan``
     - every item passes: utilization, aspect, pin sides, macro
       orientation, halos, layers, M7 bands, eight chains and their clocks
     - a DEF with ``smp_data[0]`` moved to the east edge
   * - ``make route-check``
     - constraints, placement, both supplies, no unrouted net, no router
       violation, slack in both modes at SS and FF
     - a router report with one short: ``FAIL router violations: 1``
   * - ``make clock-report``
     - skew 24.3 ps at SS and 22.3 ps at FF, ``aclk`` within 1.6 ps of
       ``clk`` at SS
     - limits of 20 ps skew and 240 ps insertion
   * - ``make enable-report``
     - 383 endpoints (249 clock gate enables, 133 register inputs, one
       port); setup +127.7 ps at SS, hold +13.7 ps at FF
     - a slack limit of 50 ps
   * - ``make bench-taps``
     - workload, events, valid, sweep and stress bit-exact at ``TAPS = 7``
       and 16
     - covered by the testbench's own failure on a wrong expected value

The design is one level, so the statement of work's flat timing across a
hierarchy does not arise, and the IR drop budget is not shared between
levels inside the macro.
