Integration notes
=================

Amberjack-MEQ is delivered as a hard macro for the chip's receive path. The
chip carries two instances, one per carrier, and each is placed, powered,
timed and tested alone. The layouts of record are those of release 1.3
(commit 0e0e545), the layouts of release 1.2 with a metal-only fix (section
Outputs held in reset). Release 1.4 folds that fix into the RTL and lays
both levels out again for lower power (runs 018 and 019); until it is
signed off, its layouts are not for tape-out. The figures below are from
release 1.2's layouts (run 014 in ``runs/``), which run 017 measured again
on the fixed layouts with the same results, unless a row names another run.

The scripts that both levels share were changed for the derivative
``amberjack_meq_t12`` (section Derivative amberjack_meq_t12 below): the
level settings, the instance name prefix and a second port buffer pass in
the ECO. Rebuilt with them, ``amberjack_meq`` gives the synthesized netlist,
the placement, the finished DEF, the LEF and both Liberty views of release
1.0 byte for byte (sha256), and a GDS with the same geometry; its views did
not change.

Hand-off views
--------------

``make views`` writes every view from the finished layout into
``build/backend/views``, and ``make finish`` writes the GDS and the DEF into
``build/final``. The committed LEF and Liberty models in ``views/`` are
those of the layouts that main builds; those of the fixed layouts of
release 1.3 are in ``views/reset_outputs/`` of its commit. Each timing view
and its parasitics come from a session with one corner loaded, so the fast
view carries fast delays.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner, mode
     - make target
   * - layout
     - ``amberjack_meq.gds``, ``amberjack_meq.def``
     - all
     - ``finish``
   * - abstract
     - ``amberjack_meq.lef``
     - all
     - ``views``
   * - gate netlist, without fillers, decaps and taps
     - ``amberjack_meq.v``
     - all
     - ``views``
   * - timing model
     - ``amberjack_meq.ss.lib``, ``amberjack_meq.ff.lib``
     - SS and FF, ``func``
     - ``views``
   * - parasitics
     - ``amberjack_meq.ss.spef``, ``amberjack_meq.ff.spef``
     - SS and FF
     - ``views``
   * - constraints
     - ``amberjack_meq.func.sdc``, ``amberjack_meq.shift.sdc``
     - ``func``, ``shift``
     - ``views``

The timing models are written from the functional constraints without
``set_driving_cell``, so no arc contains the block's own port driver. Each
model gives the block's clock insertion delay as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which a timer
applies only to a propagated clock. ``make views-check`` times 20 ports of
every group at both corners on the block and on its model, with the same
plain constraints, and requires the two to agree within 3 ps. It also
holds the LEF to the DEF: die size, every pin on its layer and die edge, and
no M7 shape in a reserved band. Run 008 gives the figures.

Outline and placement
---------------------

The die is 174.42 x 117.72 um (20,533 um2), with the origin at its lower
left corner. The core is 2.16 um inside the die on every side. The block
needs no halo for its own sake, because its cells stop 2.16 um inside the
edge and its pins lie on the edge. The chip must keep its standard-cell rows
at least 2.16 um clear of the block, so that no cell of the chip reaches
the block's pin shapes, and give each edge with pins a routing channel for
them.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``smp_valid``, ``smp_en``, ``smp_data[159:0]``, each stream in its
       own quarter from the north
     - M4
   * - east
     - ``sym_valid``, ``sym_data[135:0]``, each stream in its own quarter
       from the north
     - M4
   * - south
     - ``s_axi_*`` east of the middle, ``scan_*`` west of it, ``clk``,
       ``aclk``, ``rst_n`` and ``aresetn`` within 1.5 um of the middle
     - M5

The block may be placed in orientations N, FN, FS and S, which keep the
reserved M7 bands vertical. It must not be rotated by 90 degrees.

Reserved M7 bands
-----------------

The block has no wire, pin or obstruction on M7 in ten vertical bands,
which leave 910 of its 2,725 M7 tracks (33.4%) to the chip's packet buses.
The M7 tracks start at x = 0.016 um with a pitch of 0.064 um, and the chip
should place the block so that these coincide with its own M7 tracks. The
bands, in um from the die's west edge in orientation N:

.. list-table::
   :header-rows: 1

   * - band
     - x from
     - x to
   * - 1
     - 5.760
     - 11.552
   * - 2
     - 23.168
     - 28.960
   * - 3
     - 40.576
     - 46.368
   * - 4
     - 57.984
     - 63.776
   * - 5
     - 75.392
     - 81.184
   * - 6
     - 92.800
     - 98.592
   * - 7
     - 110.208
     - 116.000
   * - 8
     - 127.616
     - 133.408
   * - 9
     - 145.024
     - 150.816
   * - 10
     - 162.432
     - 168.224

Each band is 5.792 um wide and the bands repeat every 17.408 um. In
orientations FN and S a band from ``x0`` to ``x1`` lies from
``174.42 - x1`` to ``174.42 - x0``, so the bands of a mirrored copy are
0.436 um off those of an unmirrored one.

Power
-----

The supply pins are ``VDD`` and ``VSS``, each on the block's M7 straps, two
pairs in each gap between reserved bands. M8 and M9 are free for the chip's
grid, which must connect to every strap. At the sustained workload the
block draws 87.4 mW (run 014) at the typical corner, of which the 14 memories are
29 mW: the memory views carry no internal power, so the statement of work's
2.5 mW for each tap memory and 1.0 mW for each sample memory are added.

The static drop inside the block is held to 2% of the supply per rail at
that power. It is measured from the M7 strap pins, taken as ideal supplies,
to every cell and memory supply pin, and reads 1.26% on VDD and 1.37% on VSS, worst at the sample memory of stream 0 (run 014). This is the
block's share of the 2% budget. The drop in the chip's M8 and M9 grid and
its bumps adds to it, so the chip must hold its own share to what remains.

Clocks
------

``clk`` (1.5 GHz) and ``aclk`` (750 MHz, ``clk`` divided by two) must have
aligned rising edges at the block's pins. The AXI engine on ``aclk`` and
the register file on ``clk`` exchange requests through registers timed as
synchronous paths, with no synchronizer, so the skew between the two pins
is part of those paths' budget.

- The two pins must arrive within 30 ps of each other at the slow and the
  fast corner.
- The block's constraints add these 30 ps to the setup and hold uncertainty
  of every path between the two clocks. Chip sign-off must check the pin
  skew at both corners, because the block's timing model shows only its
  ports, not these internal paths.

The block's trees have a mean insertion delay of about 256 ps at SS and
156 ps at FF from the pins to the registers (run 014), and the port budgets count from the
mean arrival at the registers. The chip can take the insertion delay from
the timing model's clock tree arcs.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - group
     - budget inside the block
   * - ``smp_valid``, ``smp_data``, ``smp_en``
     - input delay up to 300 ps of ``clk``, hold from 0 ps
   * - ``sym_valid``, ``sym_data``
     - output delay up to 270 ps of ``clk``, hold from 0 ps
   * - ``s_axi_*``
     - input and output delay up to 650 ps of ``aclk``, hold from 0 ps
   * - ``scan_*``
     - half of the 4 ns shift period

Budgets count from the mean clock arrival at the block's registers. Each
input is driven by a cell as strong as BUFx2_ASAP7_75t_L and each output
sees 5 fF. The block met every budget at SS, TT and FF, and its worst
slacks are +15.7 ps of setup at SS and +6.4 ps of hold at FF (run 014).
Hold inside a block can read a few ps worse in flat chip timing than in the
block alone, so the chip's flat timing should confirm the block's worst
hold paths, the ``clk`` to ``aclk`` transfers of the register file.

Because the budgets count from the mean arrival at the block's registers,
the chip must clock the registers that launch into the block, and those
that capture from it, in step with the block's registers, taking the
insertion delay from the timing models' clock tree arcs. A chip register
clocked at the block's clock pin instead would miss hold at the block's
inputs by as much as 148 ps at SS on the ports that run 008 samples.

Resets and first access
-----------------------

Both resets may be asserted asynchronously and are released inside the
block through synchronizers with three further plain stages, so the chip
needs no reset synchronizer of its own for them. A reset of one domain
alone is allowed at any time, with the outcomes given in the specification,
section Resets.

- After ``rst_n`` is released, the release passes the four synchronizer
  stages, and init then runs for 32 cycles of ``clk``, whatever ``smp_en``
  does. ``READY`` rises 33 cycles after the synchronized reset ends
  (specification, section Init). The AXI port takes its first transfer at
  the 21st rising ``aclk`` edge after the release, and the first registered
  ``smp_valid`` after init starts the datapath.
- After ``aresetn`` alone is released, the AXI port takes its first
  transfer at the sixth rising ``aclk`` edge. The register file keeps its
  settings, the equalizer runs on, and a pending readback completes.
- The AXI port takes no transfer while ``aresetn`` is low or at an ``aclk``
  edge at which the engine or the register file is in reset, and every
  transfer it takes is answered once unless ``aresetn`` falls first. The
  host must, as AXI requires, drive its valids low while ``aresetn`` is low
  and raise them no earlier than the first rising ``aclk`` edge after the
  release.
- While ``rst_n`` is low, ``sym_valid`` is low, from power-up and with or
  without ``clk``; while ``aresetn`` is low, ``s_axi_bvalid``,
  ``s_axi_rvalid``, ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` are low (section Outputs held in reset below).
  ``sym_data`` is undefined while ``sym_valid`` is low.
- The gated ports fall asynchronously when their reset input falls,
  within 1.0 ns at SS and FF. A receiver that is not itself in reset at
  that time must synchronize them or ignore them for the reset's duration.
- Layouts of release 1.2 and earlier have no such gate: from power-up until
  the asserted core reset has passed the synchronizer's two plain stages
  and reached the output register on the next ``clk`` edge, ``sym_valid``
  and ``sym_data`` are undefined (a gate-level run from a random start
  showed ``sym_valid`` high in the second cycle, run 014), and the AXI
  valids likewise until the AXI reset reaches their registers. A chip that
  uses such a layout must ignore them for at least four cycles of their
  clock after the reset input falls with the clock running.
- Layouts of release 1.3 and earlier raise ``AWREADY``, ``WREADY`` and
  ``ARREADY`` from registers alone: they can take a transfer after an
  ``aresetn`` pulse that spans no rising ``aclk`` edge and leave it
  unanswered, and can take a transfer after the synchronized core reset
  has asserted and answer it ``SLVERR``.

Test
----

The block has eight scan chains of the kit's scan flip-flop, with
``scan_en`` as their shift enable. Every flip-flop is on a chain except the
first two stages of each reset synchronizer, the 160 spare flip-flops
included (15 to 33 a chain on ``clk``, run 013).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - output
   * - 0 to 5
     - ``clk``
     - 1,552
     - true
   * - 6
     - ``clk``
     - 1,553
     - inverted
   * - 7
     - ``aclk``
     - 66
     - true

The chains shift at up to 250 MHz (4 ns, mode ``shift``) with both clocks
running and their rising edges aligned. ``scan_en`` at 1 opens every clock
gate. Each ``scan_out`` is the last flip-flop ANDed with ``scan_en``, so it
is 0 in functional mode. The chain order, with the inversion at each
flip-flop, is written by the flow to ``build/backend/scan_chains.tsv``.
The memories have no scan collar and no built-in self-test.

Spare cells and metal-only fixes
--------------------------------

Both levels carry spare clusters on a grid over the core (Floorplan, power
and clocks, section Spare cells), so that a late functional fix can be made
in the metal layers alone, with every cell of the base layers, fill
included, in its place. Each cluster has inverters and buffers of two
sizes, a NAND2, a NOR2, an AOI22, an OAI22, an XOR2, a hold buffer, two
scan flip-flops on ``clk``, a clock gate with its output open, half of the
logic cells SLVT, and one tie-high and one tie-low cell.

A fix changes only connections:

- A spare gate is taken by moving its inputs from the cluster's tie net
  (``spare_<cluster>_low`` or ``spare_<cluster>_high``) to the signals of
  the fix and connecting its open output to the loads.
- A spare flip-flop takes its D from the fix's logic instead of
  ``spare_<cluster>_low``. It is clocked by ``clk`` from a leaf of the tree
  with no clock gate above it. A gated register is made by moving its CLK to the GCLK pin of
  ``spare_<cluster>_gate``, whose CLK is on the tree and whose test enable
  is on ``scan_en``, and by moving the gate's ENA from the low tie net to
  the enable of the fix (or to ``spare_<cluster>_high``). The flip-flop has
  only the inverted output QN, which already drives the next flip-flop's
  SI on its chain. That connection stays, so the chains keep their order
  and length, and a used spare shifts and captures like any other scan
  flip-flop. The test patterns must be generated again for the changed
  logic.
- A hold buffer of the kind the flow uses is in every cluster, since a
  metal-only fix cannot add one.

Such a fix is signed off with the sign-off command's frozen check, keeping
the base layers, as release 1.3 was (section Outputs held in reset). The spare cells are in the hand-off netlist,
which leaves out fillers, decaps and taps. The tables of each level's
clusters, with their names, places, unit regions and cells, are written from
the finished layout by ``make spare-tables``: ``doc/spares_amberjack_meq.rst``
and ``doc/spares_amberjack_meq_t12.rst``.

Outputs held in reset
---------------------

From release 1.4 on the RTL makes this gate, and synthesis builds it like
any other logic; it gates ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` as well. Release 1.3 made it as the metal-only fix
``reset_outputs`` on the layouts of release 1.2 of both levels: ``sym_valid``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are each ANDed with their domain's out-of-reset term
(specification, section Resets). Every cell of the base layers is where
release 1.2 has it, fill included, and no cell is added, removed, moved or
resized. The fix uses spare cells only and changes M1 to M4 and the vias V1
to V3; V4 and everything above, where the clock trunks, the power straps
and the M7 bands lie, are those of release 1.2 (sign-off's frozen check,
run 016). The fixed layouts are the layouts of record, and their views are
in ``views/reset_outputs/`` of commit 0e0e545, with the same names, pins
and outline as those of release 1.2.

.. list-table::
   :header-rows: 1

   * - figure (run 016)
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - spare cells used
     - 11 in 4 clusters
     - 11 in 4 clusters
   * - pins moved
     - 33
     - 33
   * - nets rerouted (frozen check)
     - 28
     - 28
   * - wire added on M2, M3, M4
     - 2.3, 84.8, 154.0 um
     - 4.8, 73.8, 158.4 um
   * - longest new net (core out-of-reset term)
     - 97.3 um
     - 68.8 um
   * - ``rst_n`` to ``sym_valid`` at SS, FF
     - 320.7, 187.3 ps
     - 330.8, 184.3 ps
   * - ``aresetn`` to ``s_axi_bvalid`` at SS, FF
     - 268.8, 142.0 ps
     - 326.3, 169.5 ps
   * - ``aresetn`` to ``s_axi_rvalid`` at SS, FF
     - 261.1, 137.8 ps
     - 308.0, 159.1 ps

In each level a spare inverter beside each synchronizer restores the
synchronized reset from the flop's inverted output, a spare NOR2 beside it
makes the out-of-reset term, and for the core domain a spare SLVT buffer
drives the term to the ``sym_valid`` port buffer; beside each of the three
port buffers a spare NAND2 and inverter make the AND, and the port buffer
takes the gated copy. The internal readers keep the ungated valids: the
buffers that fed the symbol counter and the AXI engine from the port nets
now take the ungated nets, and the branch of the ``sym_valid`` port net
that led to such a buffer climbs to M6 or M7, so it is cut below V4 and its
upper part is left unconnected on the port net. The patch tables
``eco/reset_outputs/amberjack_meq.tsv`` and ``amberjack_meq_t12.tsv`` of
commit 0e0e545 list every pin with its net before and after, and the spare
tables of that commit mark the cells used.

The paths from the reset inputs through the synchronizers' clear arcs to
the gated ports are timed by ``make reset-paths``, since the sign-off timer
times clear pins only by their recovery checks. The Liberty models carry no
arc from a reset input to an output.

Derivative amberjack_meq_t12
----------------------------

The derivative ``amberjack_meq_t12`` is the same block at the planned
``TAPS = 12``, with twelve lanes, four sample memories and twelve tap
memories, delivered as a macro of its own: its GDS, LEF, Liberty and
netlist name the cell ``amberjack_meq_t12``, so that both blocks can stand in
one chip library. ``make LEVEL=amberjack_meq_t12 views`` writes its views
into ``build/amberjack_meq_t12/backend/views`` and ``make
LEVEL=amberjack_meq_t12 finish`` its GDS and DEF into
``build/amberjack_meq_t12/final``, with the same file names, the level's
name in place of ``amberjack_meq``. Its ports, port budgets, clocks, resets
and test access are those of ``amberjack_meq`` above; the figures that
differ are below, from run 014 (release 1.2) unless a row names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - die, origin at the lower left
     - 174.42 x 117.72 um (20,533 um2)
     - 184.14 x 124.20 um (22,870 um2)
   * - core, inside the die on every side
     - 2.16 um
     - 2.16 um
   * - memories
     - 14 (4 sample, 10 tap)
     - 16 (4 sample, 12 tap)
   * - pins
     - as in the table under Outline and placement
     - the same edges and layers; each stream's quarter of the west and
       east edges is a quarter of 119.88 um from the north
   * - orientations
     - N, FN, FS, S
     - N, FN, FS, S
   * - M7 tracks left free
     - 910 of 2,725 (33.4%), ten bands 5.792 um wide every 17.408 um
     - 960 of 2,877 (33.4%), ten bands 6.112 um wide every 18.368 um
   * - shift of the bands in FN and S
     - 0.436 um
     - 0.556 um
   * - power at the workload, TT
     - 87.4 mW, of which 31.1 mW memories
     - 101.1 mW, of which 36.4 mW memories
   * - static drop from the M7 straps
     - 1.26% VDD, 1.37% VSS
     - 0.88% VDD, 0.88% VSS
   * - ``clk`` insertion delay, mean at the registers
     - 255.8 ps SS, 156.3 ps FF
     - 244.8 ps SS, 150.6 ps FF
   * - ``clk`` skew at the registers
     - 25.1 ps SS, 19.6 ps FF
     - 32.7 ps SS, 18.7 ps FF
   * - worst setup at SS, hold at FF
     - +15.7 ps, +6.4 ps
     - +14.1 ps, +6.9 ps
   * - scan chains
     - seven on ``clk`` of 1,552 or 1,553 flip-flops, one on ``aclk`` of 66
     - seven on ``clk`` of 1,761 or 1,762 flip-flops, one on ``aclk`` of 66

The derivative's reserved M7 bands, in um from the die's west edge in
orientation N (in FN and S a band from ``x0`` to ``x1`` lies from
``184.14 - x1`` to ``184.14 - x0``):

.. list-table::
   :header-rows: 1

   * - band
     - x from
     - x to
   * - 1
     - 6.080
     - 12.192
   * - 2
     - 24.448
     - 30.560
   * - 3
     - 42.816
     - 48.928
   * - 4
     - 61.184
     - 67.296
   * - 5
     - 79.552
     - 85.664
   * - 6
     - 97.920
     - 104.032
   * - 7
     - 116.288
     - 122.400
   * - 8
     - 134.656
     - 140.768
   * - 9
     - 153.024
     - 159.136
   * - 10
     - 171.392
     - 177.504

The timing models agree with the block within 0.7 ps (``amberjack_meq``)
and 1.1 ps (the derivative) on all 20 ports that ``make views-check``
times, at SS and FF (run 013). Release 1.1's SS model of the derivative
was 3.6 ps more pessimistic than the block at ``s_axi_rready``, because two
gates of the block read the nets of the output ports ``s_axi_rvalid`` and
``s_axi_bvalid`` and the model times the block with every output at its
full load. Every gate that reads an output
port's net now reads it through a buffer of its own, and the two agree to
0.0 ps at that port.

The derivative's memory power is the statement of work's 2.5 mW for each of
the twelve tap memories and 1.0 mW for each sample memory, 34 mW in all,
and its drop is the block's share of the 2% budget as above. Its scan chain
order is written to ``build/amberjack_meq_t12/backend/scan_chains.tsv``.

Estimates
---------

The memories are the kit's abstract macros, with typical-only Liberty and no
layout. Their timing is derated by 10% at every corner, and every figure
that rests on them is an estimate: timing through them, their clock
arrival against the registers, the power above, and the IR drop. The chip
must repeat its sign-off with the real memories' views.
