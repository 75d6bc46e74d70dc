Run 021: AXI port after a core reset pulse, layouts priced by activity
=====================================================================

An ``rst_n`` pulse that spans no rising ``clk`` edge, in the ``clk``
period that follows a rising ``aclk`` edge, still let the AXI port take a
transfer during init on the RTL of run 020. The core synchronizer's early
reset is high for two edges only after such a pulse and falls at the edge
at which the synchronized reset asserts. The register file takes that
reset one edge later and clears the engine's copy of ``READY`` of
``STATUS`` there. In the ``clk`` cycle between, neither term held the
engine, so the ``aclk`` edge that ends it raised ``READY`` at the very edge
at which the register file was reset. The access was then taken two edges
later and served by the register file in init. Pulses in the other ``clk``
period of an ``aclk`` cycle, and every ``rst_n`` low that spans a rising
``clk`` edge, were already handled.

Fix
---

Commit 9143cd8. The engine's accept term also needs the synchronized core
reset low, which covers the edge at which the register file takes the
reset. Assertion and release stay synchronous for every register. The
specification (section Resets, AXI port and resets) gives the rule. The
first transfer after a reset still comes at the sixth rising ``aclk`` edge
after ``aresetn`` rises and at the 21st after ``rst_n`` rises.

Tests
-----

The reset testbench has a seventh run, ``core_pulse``: 84 cases of
``rst_n`` pulses that span no ``clk`` edge, at both phases of an ``aclk``
cycle and with the clocks stopped at either phase, with reads and with
writes offered back to back (Verification, section Reset testbench).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_pulse``, both levels
     - other six runs
   * - e67719b (run 020)
     - FAIL, 28 of 84 cases (counted without the limit of 20 checks):
       ``read taken at clk edge F+6, after the synchronized core reset
       asserted at F+3 and before init ended``; first transfer at ``aclk``
       edge 3 after the pulse
     - PASS
   * - 9143cd8
     - PASS, 84 of 84
     - PASS

In sign-off's mutation check, which builds each bench against its own copy
of the design, the first stopped case of ``core_pulse`` failed with no
mutant on (``read of 0x08 taken at E5 has no response``). The bench's clock
generator made its first edge after a stop in the same time step in which
it left its wait, and in that build a task waiting for the rising ``aclk``
edge did not wake at it. The generator now waits a further low phase before
that edge (commit 3dd929e), and the seven runs pass in that build from
three seeds.

The restart testbench (``tb/amberjack_meq_restart_tb.sv``) compares a
block reset in mid-traffic with one fresh from power-up. It was written for
the derivative's surviving mutants at ``meq_lane.sv`` 189 and passes on
them (Verification, section Restart testbench).

Layout
------

The first placement of the new RTL failed on ``amberjack_meq``
(``DPL-0036``): eight flip-flops of the sum tree found no place in the
fenced strip east of the lanes, 2.7 um wide and filled to 64% at the
floorplan before placement sized its cells up. The strip is now 1.1 times
its share of the area wide (commit 2cfa00b).

The derivative's layout of the new RTL with the flow of run 020 drew
100.76 mW. The layout of run 019, rebuilt from commit 96e9271 in a clone,
drew 99.747 mW again, so the flow repeats. The power breakdown of the two
puts 0.69 mW of the difference in the clock network: the tree builder made
1,226 buffers for the 12,364 ``clk`` sinks where run 019 had 926, with
1,016 leaves against 805, because gated branches of 20 to 24 registers got
three small leaf buffers each where run 019 had one. The trees' settings
and the sinks were the same, and the registers of each such gate spread
over about 20 um in both layouts, well inside the 40 um cluster limit, so
the tree builder's choice followed from the placement as a whole.

Two ways for the layout tool to weigh power were tried on both levels, each
from placement on, the second kept (commits 77a5598 and 2cfa00b).

.. list-table::
   :header-rows: 1

   * - layout steps
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - as in run 020
     - placement fails (before the strip's fix)
     - 100.76 mW, flow setup +9.5 ps
   * - power priced from the tool's own estimate, registers lined up for
       their clock
     - 86.10 mW
     - 101.56 mW
   * - power priced by the workload run's port activity
     - 83.78 mW, flow setup +16.8 ps
     - 99.48 mW, flow setup +15.7 ps

Power in mW by sign-off's power check alone, on each layout. With the
workload's activity the derivative's clock network drew 10.11 mW against
10.49 mW, its registers 21.20 against 21.76 mW and its logic 31.72 against
32.08 mW. Its tree still had 1,171 buffers.

make signoff
------------

``make signoff RECORD=1`` at commit 90a8daa, with the layouts already built
(layout steps 3 and 4 s). The enable report of ``amberjack_meq`` failed
there: chain 3 now ends on an enable register, so the enable reaches
``scan_out[3]`` through the scan-out gate, which ``scan_en`` holds closed,
and the report stopped at the gate's input as an endpoint of no known
kind. Commit ed048f8 counts such an endpoint with the ports, and the
report then passed on both levels (309 endpoints on ``amberjack_meq``, two
of them ports).

.. code-block:: text

   SIGNOFF OPEN amberjack_meq (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL amberjack_meq_t12 (not signed off): 27 passed; failed: goals; open: mutants; not applicable: frozen, antenna, levels, faults, record
   fail pending/setup_slack_func_SS_ns: nothing fails under the pending row amberjack_meq_t12:goals:setup_slack_func_SS_ns: remove the row

The derivative's setup goal is met, so its row left ``signoff/pending``.
With that row removed, ``signoff run signoff/amberjack_meq_t12.toml --only
bench,placement,size,slack,power,mutants,goals`` on the same layout gave
SIGNOFF PARTIAL with goals (power) and mutants OPEN and the other five
passing.

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq`` (run 020)
     - ``amberjack_meq_t12`` (run 020)
   * - setup at SS, ``func``
     - +19.5 ps (+19.5)
     - +19.9 ps (+9.9)
   * - hold at FF, ``func``
     - +7.7 ps (+8.5)
     - +8.3 ps (+7.2)
   * - power at the workload, TT
     - 83.78 mW (84.73)
     - 99.48 mW (101.48)
   * - internal / switching / leakage
     - 30.35 / 22.31 / 2.11 mW
     - 36.08 / 26.98 / 2.42 mW
   * - clock / sequential / combinational / memories
     - 8.50 / 17.97 / 26.16 / 31.14 mW
     - 10.11 / 21.20 / 31.72 / 36.44 mW
   * - static IR drop, worst rail
     - 1.34%
     - 0.90%
   * - synthesized cells with spares, placed cells
     - 79,685, 88,120
     - 88,652, 97,916
   * - coverage, mutants
     - 100%, 100%; 29 of 30, 17 of 20
     - 100%, 100%; 25 of 30 (bar 26), 19 of 20
   * - router and deck violations
     - 0, 0
     - 0, 0
   * - own checks
     - all 12 pass (enable report after ed048f8)
     - all 12 pass

The worst hold path of ``amberjack_meq`` at FF now ends at a tap memory
(``tap_q`` of lane 6, +7.7 ps), where run 020 read +8.5 ps elsewhere; the
flow read 10.0 ps at the same corner. The derivative's five surviving
mutants are those of run 020 and stand in ``signoff/pending``.

Not run or not checked
----------------------

- ``core_pulse`` and the restart testbench run on RTL only, not on the
  netlists.
- The ``--release`` runs were not made: the power goals are missed.
- The lower hold figure of ``amberjack_meq`` was taken up in run 022.
