Run 016: the ECO reset_outputs on the layouts of release 1.2
=============================================================

The metal-only fix ``reset_outputs`` (specification, section Resets,
paragraph Outputs in reset) was built on the finished layouts of release
1.2 of both levels and tried with ``signoff run --only`` on the fixed
layouts, each check with its own output folder. The layouts of release 1.2
were first rebuilt from the commits of this run. ``rtl/``, ``tb/`` and
``flow/`` are those of release 1.2.

Base layers
-----------

``make layout`` rebuilt both levels from an empty build folder in about 17
minutes side by side. The LEF and both Liberty models written from them are
byte for byte the committed views of release 1.2 (``views/``), which run 014
wrote and run 015 rebuilt equal. The record of run 015 does not list the
DEFs' digests, so this run's are committed in
``eco/reset_outputs/base.sha256`` and ``make eco-base`` holds every later
build to them::

   eebcdac1ab376eeca19cbb6e25ca5257265dc8aa636a0614a2f5926c4f4e6ebc  build/final/amberjack_meq.def
   d756f83e9a1571d848f9b402c78a0c7b1d4fec4671493ed704a1d3fa79bf4e16  build/amberjack_meq_t12/final/amberjack_meq_t12.def

Routing the fix
---------------

The patch table of each level lists 33 pins with their nets before and
after. ``eco_def.py prepare`` applies it to the 1.2 DEF and takes off the
wire stubs of pins that leave a net. ``route.tcl`` reads that DEF in a
session of its own, makes every other net special with its shapes as
special wiring, and routes on M2 to M4; ``eco_def.py splice`` takes the new
wiring back and fails on any earlier wire lost or any new wire off M1 to
M4. Three things failed on the way and were mended at their cause:

- The router takes up and routes anew a net that gains pins and has wiring
  above its top layer (the derivative's ``_011842_``, the AXI
  synchronizer's second stage to its third, has a stretch on M5). With the
  router's top layer raised to M7 instead, the new wiring of 15 of 18 nets
  went onto M5 to M7. Such a net now stays held, and its new pins are
  routed as a branch from its nearest pin, which the splice adds to the
  net.
- Each reader buffer that fed the symbol counter from the ``sym_valid``
  port net hangs on a branch that climbs to M6 (``amberjack_meq``) and M7
  (``amberjack_meq_t12``). Moving the buffer's loads instead left a buffer
  with no load, which the enable report failed (an endpoint that is neither
  gate, register nor port), and in the derivative took a net with a VIA45
  off (frozen FAIL on V4 and M5). The buffers' inputs now move, and the
  branch is cut below V4; the metal that a held via lands on stays, and a
  cut under a held via moves down to the first wire of 0.2 um, since
  ``drt::check_drc`` of the spliced layouts found M3 and M4 minimum-area
  faults at cuts made right under the via.
- The router's own report counts a branch and its held net as two nets,
  with a short and a minimum-area fault at the joining pin. The rule check
  of the ECO is therefore ``drt::check_drc`` on the spliced layout.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - wall time, with the GDS merge
     - 103 s
     - 115 s
   * - detailed route of the fix
     - 8.6 s, 0 violations
     - 10.8 s, 2 in the router's copy
   * - ``drt::check_drc`` of the spliced layout
     - 0 violations
     - 0 violations
   * - nets routed, held
     - 18, 92,797
     - 18, 103,776
   * - wire added on M2, M3, M4
     - 2.3, 84.8, 154.0 um
     - 4.8, 73.8, 158.4 um
   * - stubs taken off
     - 13 nets, 13.5 um
     - 13 nets, 4.3 um

New wiring by net, in um (M2 / M3 / M4; every net also has vias V1 to V3,
and no new wire on M1):

.. list-table::
   :header-rows: 1

   * - net
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - core synchronizer's second stage (``released[1]``, inverted)
     - ``_010432_`` 0.0 / 1.4 / 5.3
     - ``_011844_`` 0.1 / 5.3 / 1.9
   * - core synchronized reset, inverted
     - ``_010447_`` 0.0 / 2.3 / 8.4
     - ``_011849_`` 0.0 / 8.8 / 4.1
   * - ``reset_outputs_core_reset``
     - 0.0 / 0.1 / 1.5
     - 1.5 / 0.0 / 0.0
   * - ``reset_outputs_core_out_of_reset``
     - 0.0 / 0.0 / 1.0
     - 0.1 / 0.0 / 0.9
   * - ``reset_outputs_core_out_of_reset_far``
     - 0.2 / 38.0 / 59.0
     - 0.2 / 17.1 / 51.4
   * - ungated symbol valid (to the NAND2 and the reader buffer)
     - ``net10344`` 0.2 / 29.0 / 14.1
     - ``net10465`` 0.2 / 22.2 / 13.6
   * - ``reset_outputs_sym_valid_n``, ``reset_outputs_sym_valid``
     - 0.1 / 0.0 / 1.5; 0.1 / 4.7 / 3.6
     - 0.0 / 0.0 / 1.4; 0.1 / 6.3 / 11.2
   * - AXI synchronizer's second stage, inverted
     - ``_010430_`` 0.0 / 0.7 / 1.2
     - ``_011842_`` 0.4 / 1.8 / 8.1 (branch)
   * - AXI synchronized reset, inverted
     - ``_010644_`` 0.0 / 0.8 / 4.2
     - ``_012068_`` 0.1 / 1.3 / 3.0
   * - ``reset_outputs_axi_reset``
     - 0.5 / 0.1 / 1.0
     - 0.6 / 0.1 / 0.9
   * - ``reset_outputs_axi_out_of_reset``
     - 0.6 / 1.2 / 17.9
     - 0.6 / 4.4 / 20.8
   * - ungated write response valid
     - ``net2143`` 0.4 / 1.6 / 9.7
     - ``net2807`` 0.1 / 1.4 / 15.0
   * - ``reset_outputs_bvalid_n``, ``reset_outputs_bvalid``
     - 0.0 / 0.3 / 1.4; 0.0 / 1.4 / 8.3
     - 0.1 / 0.0 / 1.4; 0.0 / 2.5 / 15.9
   * - ungated read response valid
     - ``net10199`` 0.0 / 1.8 / 7.3
     - ``net2840`` 0.1 / 1.3 / 4.8
   * - ``reset_outputs_rvalid_n``, ``reset_outputs_rvalid``
     - 0.0 / 0.1 / 1.3; 0.1 / 1.2 / 7.3
     - 0.5 / 0.1 / 0.8; 0.1 / 1.2 / 3.2

The other nets that the tables name lose wire only: the used clusters'
tie nets, and the three port nets at the pins of the old reader buffers.

Trials
------

.. code-block:: text

   amberjack_meq:     frozen 11/11 (cells added, removed, resized, moved 0; nets rerouted 28),
                      equiv 6/6, rtl 7/7, structure 7/7, crossings 3/3, slack 42/42, electrical 13/13
   amberjack_meq_t12: frozen 11/11 (nets rerouted 28), equiv 6/6, rtl 7/7, structure 7/7,
                      crossings 3/3, slack 42/42

Sign-off read setup +15.7 ps at SS and hold +6.3 ps at FF on the fixed
``amberjack_meq`` (release 1.2: +15.7 and +6.4 ps). The rtl check leaves
points to random runs as for release 1.2; equiv proved both fixed
netlists against the patched RTL synthesized with the spares.

``make eco-checks`` (the own checks of ``make signoff`` on the fixed layout,
with the patched copy as RTL and its synthesized netlist, and
``reset-paths`` and ``eco-timing``) exited 0 on both levels: both netlists
of each level EQUIVALENT, scan shift, four-state runs, SLVT share 24.8% and
26.1%, route check, clock and enable reports, floorplan check with the
patch table, views check within 3.0 ps, hold and path reports.

.. list-table::
   :header-rows: 1

   * - through the clear arcs (``make reset-paths``)
     - ``amberjack_meq`` SS, FF
     - ``amberjack_meq_t12`` SS, FF
   * - ``rst_n`` to ``sym_valid``
     - 320.7, 187.3 ps
     - 330.8, 184.3 ps
   * - ``aresetn`` to ``s_axi_bvalid``
     - 268.8, 142.0 ps
     - 326.3, 169.5 ps
   * - ``aresetn`` to ``s_axi_rvalid``
     - 261.1, 137.8 ps
     - 308.0, 159.1 ps

The bound is 1.0 ns. On the 1.2 layouts the script fails on all three
paths (missing path through a clear arc).

Worst slack of the paths through the ECO's nets (``make eco-timing``, the
flow's timer with extracted parasitics, ``func`` mode):

.. list-table::
   :header-rows: 1

   * - path
     - ``amberjack_meq`` setup SS, hold FF
     - ``amberjack_meq_t12`` setup SS, hold FF
   * - core out-of-reset term to ``sym_valid``
     - +78.0, +96.1 ps
     - +91.9, +99.3 ps
   * - synchronized core reset to ``sym_valid``
     - +95.2, +96.1 ps
     - +94.7, +99.3 ps
   * - symbol valid to ``sym_valid``
     - +78.0, +76.3 ps
     - +86.3, +86.9 ps
   * - AXI out-of-reset term to the AXI valids
     - +387.4, +73.0 ps
     - +354.2, +96.7 ps
   * - response registers to the AXI valids
     - +395.0, +60.4 ps
     - +376.1, +65.0 ps
   * - synchronizer second stage to third (hold)
     - +20.6 ps (AXI), +22.3 ps (core)
     - +27.2 ps (AXI), +25.2 ps (core)
   * - synchronized resets, inverted, to their earlier readers (hold)
     - +32.5 ps (AXI), +27.6 ps (core)
     - +30.6 ps (AXI), +16.6 ps (core)

Testbench
---------

The testbench patch first added five directed runs, each failing on the
1.2 RTL and passing on the patched RTL at both levels. With them the ECO's
bench list held 17 runs, and sign-off's design check failed (``bench/runs:
17 runs (at most 12)``). The cases were folded into the twelve runs of
release 1.2:

- Every run powers up with both resets low from time 0 and checks the
  three valids low from the first ``clk`` edge to the end of power-up.
- ``+test=events +start=clockless`` starts the clocks only after both
  resets are released.
- ``core_reset`` ends with ``rst_n`` falling just after a symbol's edge
  (``sym_valid`` low 0.627 ns after the fall, and low through init),
  ``axi_reset`` with ``aresetn`` falling while a write and then a read
  response is pending, the ready inputs low and a write offered (valids
  low 1.0 ns after the fall, no access accepted, the write withdrawn before
  the release not applied), and ``idle_reset`` with 0.25 ns pulses of
  ``aresetn`` and ``rst_n`` that span no clock edge.

In the simulator all twelve runs pass on the patched RTL and fail on the 1.2 RTL at
both levels, each added part with its own message (for example
``s_axi_bvalid is 1 1.0 ns after aresetn fell``, ``sym_valid is 1 in a
short rst_n pulse``); the part of each run that release 1.2 had gives the
same ``sym_data`` and AXI responses cycle for cycle as the 1.2 bench on the
patched RTL (``events`` shifted by 16 cycles by its clockless start). The
twelve runs take 10.7 s together. ``signoff run --only lock,design,bench``
of ``amberjack_meq``'s ECO configuration: design 14 of 14, bench 16 of 16
(Verilator, 142 s).

Under Verilator, which starts the 1.2 RTL's registers at 0, the power-up
and clockless checks pass on the 1.2 RTL; they fail there only from random
starts (``+verilator+rand+reset+2``). At sign-off they act on the
gate-level runs from random starts. The power-up check covers the power-up
alone, not the resets inside the runs' earlier parts.
