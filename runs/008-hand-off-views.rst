Run 008: hand-off views
=======================

The views of run 007's layout (commit dc7629f) were written by ``make
views`` inside that run's ``make signoff``, each timing view and its
parasitics in a session with one corner loaded, and checked there by
``make views-check``.

.. list-table::
   :header-rows: 1

   * - view
     - size
   * - ``amberjack_meq.gds``
     - 204 cells, the memories as empty boxes
   * - ``amberjack_meq.lef``
     - 2.5 MB, 418 signal pins, VDD and VSS on M7
   * - ``amberjack_meq.v``
     - 10.4 MB, without fillers and taps
   * - ``amberjack_meq.ss.lib``, ``amberjack_meq.ff.lib``
     - 1.0 MB each
   * - ``amberjack_meq.ss.spef``, ``amberjack_meq.ff.spef``
     - 89 MB each
   * - ``amberjack_meq.func.sdc``, ``amberjack_meq.shift.sdc``
     - 179 kB and 184 kB

Timing models against the block
-------------------------------

The check times 20 ports on the block (the layout with the view's
parasitics and propagated clocks) and on its timing model alone, in a
wrapper with the same ports, with the same plain constraints: the clocks on
their ports, the port budgets of mode ``func`` counted from the clock
ports, 5 fF on the outputs, the derates of the functional constraints, and
no uncertainty or driving cell. The model's clock tree arcs carry the
block's insertion delay. The two agree within 2.0 ps at both corners. Some
rows:

.. code-block:: text

   ss: port, direction, setup block/model, hold block/model (ps)
   PASS  smp_data[0]      input  setup    385.5 /    385.5  hold    -91.8 /    -91.8  (differ by 0.0)
   PASS  smp_en           input  setup    362.5 /    362.5  hold   -122.5 /   -122.5  (differ by 0.0)
   PASS  sym_data[0]      output setup     58.1 /     58.0  hold    288.9 /    288.8  (differ by 0.1)
   PASS  sym_valid        output setup    -11.4 /    -11.3  hold    317.8 /    316.8  (differ by 1.0)
   PASS  s_axi_awaddr[2]  input  setup    657.5 /    657.5  hold    -95.1 /    -95.1  (differ by 0.0)
   PASS  s_axi_rready     input  setup    553.4 /    551.4  hold   -148.5 /   -148.5  (differ by 2.0)
   PASS  s_axi_bvalid     output setup    319.5 /    319.3  hold    314.4 /    313.6  (differ by 0.8)
   PASS  s_axi_rdata[0]   output setup    322.1 /    321.9  hold    311.7 /    311.1  (differ by 0.6)
   ff: port, direction, setup block/model, hold block/model (ps)
   PASS  smp_data[0]      input  setup    395.6 /    395.6  hold    -71.6 /    -71.7  (differ by 0.1)
   PASS  smp_en           input  setup    374.5 /    374.5  hold    -82.4 /    -82.4  (differ by 0.0)
   PASS  sym_data[0]      output setup    196.5 /    196.4  hold    171.8 /    171.8  (differ by 0.1)
   PASS  sym_valid        output setup    162.5 /    162.4  hold    183.3 /    182.7  (differ by 0.6)
   PASS  s_axi_awaddr[2]  input  setup    680.0 /    680.0  hold    -65.7 /    -65.7  (differ by 0.0)
   PASS  s_axi_rready     input  setup    628.0 /    627.1  hold    -93.1 /    -93.1  (differ by 0.9)
   PASS  s_axi_bvalid     output setup    480.0 /    479.8  hold    178.7 /    178.3  (differ by 0.4)
   PASS  s_axi_rdata[0]   output setup    481.3 /    481.1  hold    177.8 /    177.5  (differ by 0.3)

The hold slacks of the inputs, and the setup slack of ``sym_valid`` at SS,
are negative here because the plain constraints count the port delays from
the clock pin, while the block's registers are clocked about 134 ps (FF) to
223 ps (SS) later. With the
block's own budgets, counted from the mean arrival at its registers, every
port meets hold (run 007). The chip must therefore clock its launching
registers in step with the block's registers, taking the insertion delay
from the models' clock tree arcs (Integration notes, section Clocks).

Abstract against the layout
---------------------------

.. code-block:: text

   PASS  die size: LEF 174.420 x 117.720 um, DEF 174.420 x 117.720 um
   PASS  origin at the lower left corner
   PASS  every signal pin of the layout is in the abstract: 418 pins
   PASS  each pin on its layer as in the layout
   PASS  each pin has a shape on its die edge
   PASS  no pin of the abstract is missing from the layout
   PASS  the layout reserves M7 bands: 10 bands
   PASS  no M7 shape of the abstract in a reserved band: 1329 M7 obstruction shapes
   PASSED: 0 check(s) failed

The bad inputs that these checks were seen to fail on are listed in run
007. The supply pins are not compared pin by pin with the DEF's special
nets; the GDS is checked by the sign-off command's drc and lvs.
