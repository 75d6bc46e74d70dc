Integration notes
=================

Amberjack-MEQ is delivered as a hard macro for the chip's receive path. The
chip carries two instances, one per carrier, and each is placed, powered and
timed alone. This note lists what the chip must provide and what it can
expect at the macro's boundary. Sizes, pin positions and measured figures
are in the hand-off views and the run records.

Clocks
------

``clk`` (1.5 GHz) and ``aclk`` (750 MHz, ``clk`` divided by two) must have
aligned rising edges at the macro's pins. The AXI engine on ``aclk`` and the
register file on ``clk`` exchange requests through registers timed as
synchronous paths, with no synchronizer, so the skew between the two pins is
part of those paths' budget.

- The two pins must arrive within 30 ps of each other at the slow and the
  fast corner.
- The macro's constraints add these 30 ps to the setup and hold uncertainty
  of every path between the two clocks. Chip sign-off must check the pin
  skew at both corners, because the macro's Liberty model shows only its
  ports, not these internal paths.

In mode ``shift`` both clocks run at 4 ns with ``scan_en`` at 1.

Resets
------

Both resets may be asserted asynchronously and are released inside the
macro through synchronizers with two further plain stages, so the chip needs
no reset synchronizer of its own for them. A reset of one domain alone is
allowed at any time, with the outcomes given in the specification, section
Resets. After ``rst_n`` rises, the macro initializes its memories for 32
cycles of ``clk``, whatever ``smp_en`` does, and the AXI port opens
afterwards.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - budget inside the macro
   * - ``smp_valid``, ``smp_data``, ``smp_en``
     - west
     - input delay up to 300 ps
   * - ``sym_valid``, ``sym_data``
     - east
     - output delay up to 270 ps
   * - ``s_axi_*``
     - south
     - input and output delay up to 650 ps of ``aclk``
   * - ``scan_*``
     - south
     - 50% of the 4 ns shift period

Budgets count from the mean clock arrival at the macro's registers. Each
input is driven by a cell as strong as BUFx2_ASAP7_75t_L and each output
sees 5 fF.

Power and routing
-----------------

The macro uses M1 to M7. Its supply pins are its M7 straps, and M8 and M9
are free for the chip's power. A third of the M7 tracks are left open in
vertical bands for the chip's packet buses: the macro has no wire and the
LEF no obstruction there.

The static IR drop inside the macro is held to 2% of the supply per rail at
the sustained workload's power, with 2.5 mW for each tap memory and 1.0 mW
for each sample memory. This budget is the macro's share. The drop in the
chip's M8 and M9 grid and bumps adds to it, so the chip must hold its own
share to whatever remains of its total allowance.

Memory models
-------------

The memories are the kit's abstract macros, with typical-only Liberty and no
layout. Timing through them is derated by 10% at every corner, and every
figure that rests on them is an estimate.
