Amberjack-MEQ interface
=======================

The block has a sample input from the timing interpolator on the west edge,
a symbol output to the demapper on the east edge, and an AXI4-Lite slave,
the clocks, the resets and the scan ports on the south edge. Every signal is
active high unless its name ends in ``_n`` or is ``aresetn``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.5 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``aclk``
     - in
     -
     - AXI clock, ``clk`` divided by two, rising edges aligned with ``clk``
       within 30 ps at the pins
   * - ``aresetn``
     - in
     - async
     - AXI reset, active low, asserted asynchronously
   * - ``smp_valid``
     - in
     - ``clk``
     - ``smp_data`` holds a new sample pair of all four streams
   * - ``smp_data[159:0]``
     - in
     - ``clk``
     - stream ``j`` in bits ``40j+39`` to ``40j``: early I ``[9:0]``, early Q
       ``[19:10]``, late I ``[29:20]``, late Q ``[39:30]``, each 10-bit
       two's complement
   * - ``smp_en``
     - in
     - ``clk``
     - symbol enable; low in one cycle holds the symbol datapath in the
       next cycle
   * - ``sym_valid``
     - out
     - ``clk``
     - ``sym_data`` holds a new symbol of all four streams, one cycle per symbol
   * - ``sym_data[135:0]``
     - out
     - ``clk``
     - stream ``i`` in bits ``34i+33`` to ``34i``: equalized I ``[11:0]`` and Q
       ``[23:12]`` (12-bit two's complement), decision I ``[28:24]`` and Q
       ``[33:29]`` (5-bit index)
   * - ``s_axi_*``
     - both
     - ``aclk``
     - AXI4-Lite slave, 8-bit address, 32-bit data, with ``WSTRB``, without
       ``AWPROT`` and ``ARPROT``
   * - ``scan_en``
     - in
     -
     - 1 in mode ``shift``; opens every clock gate
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``aclk``
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs; each is the last flip-flop of its chain ANDed
       with ``scan_en``, so it is 0 in functional mode (the RTL ties them to
       0, and the flow stitches the chains)

The AXI ports are ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[7:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``.

Sample input
~~~~~~~~~~~~

``smp_valid`` and ``smp_en`` are registered at the port in every cycle, and
``smp_data`` in every cycle in which ``smp_valid`` is high. The
interpolator sends one pair per symbol, on average once every 16 enabled
cycles, and may send it in any cycle, enabled or not. It drives ``smp_en``
low in each cycle in which it has no symbol to give, and the datapath then
holds in the cycle after the register. The frame schedule, the holding
register and the counting of missing and overwritten pairs are given in
the specification, section Input and frame alignment.

Symbol output
~~~~~~~~~~~~~

``sym_valid`` is high for one cycle per symbol, always in an enabled cycle,
and ``sym_data`` is stable from that cycle until the next symbol. Symbols
leave in order, one per stream every 16 enabled cycles, with a latency of
two frames from the take of their pair.

While ``rst_n`` is low, ``sym_valid`` is low, whether or not ``clk`` runs.
It falls within 1.0 ns of ``rst_n`` falling, asynchronously to ``clk``, and
stays low until init after the release (specification, section Resets).

AXI4-Lite port
~~~~~~~~~~~~~~

The engine serves one access at a time.

- A write is accepted when ``AWVALID`` and ``WVALID`` are both high:
  ``AWREADY`` and ``WREADY`` are high together for one cycle.
- A read is accepted when ``ARVALID`` is high.
- When a write and a read are offered in the same cycle to an idle engine,
  the write is taken first.
- ``BVALID`` and ``RVALID`` stay high until ``BREADY`` and ``RREADY``.
- While ``aresetn`` is low, ``BVALID``, ``RVALID``, ``AWREADY``, ``WREADY``
  and ``ARREADY`` are low. They fall within 1.0 ns of ``aresetn`` falling,
  asynchronously to ``aclk``. A response that was pending is dropped.
- Address bits ``[1:0]`` are ignored. Byte lanes whose ``WSTRB`` bit is low
  keep their value.
- A write to a read-only register is ignored and answered ``OKAY``.
- An address that no register uses is answered ``SLVERR``, with read data
  zero.
- No transfer is taken while ``aresetn`` is low, at an ``aclk`` edge at
  which the engine or the register file is in reset, or until init has
  ended. An access that was taken is applied and answered once, unless
  ``aresetn`` falls before its response is taken. The port first takes a
  transfer at the sixth rising ``aclk`` edge after ``aresetn`` rises and at
  the 21st after ``rst_n`` rises (specification, section Resets).
- A read takes two ``aclk`` cycles from ``ARVALID`` to ``RVALID`` and a write
  two from ``AWVALID`` and ``WVALID`` to ``BVALID``, so the port serves one
  access every two cycles. The two cycles are counted from the first cycle
  in which the request is offered and the engine is free. The engine is
  free again in the cycle in which the previous response is taken.
- The register file acts on an access at the ``clk`` edge between the
  ``aclk`` edge at which its ``READY`` rises and the one at which its
  ``BVALID`` or ``RVALID`` rises. A write takes effect at that edge, and a
  read returns the value held before it.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 14 9 68

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x00
     - ``ID``
     - RO
     - ``[31:16]`` 0x4D45, ``[15:8]`` version 0x01, ``[7:0]`` ``TAPS``
   * - 0x04
     - ``CONTROL``
     - RW
     - ``[0]`` ``FREEZE`` (0): tap adaptation stopped
   * - 0x08
     - ``STEP``
     - RW
     - ``[4:0]`` ``STEP`` (12): LMS step is ``2^-STEP``
   * - 0x0C
     - ``LOOP``
     - RW
     - ``[4:0]`` ``KP`` (4), ``[12:8]`` ``KI`` (11): proportional and integral
       shifts of the phase loops
   * - 0x10
     - ``COMMAND``
     - RW
     - write 1 to ``[0]`` ``SAVE`` or ``[1]`` ``RESTORE`` to request it (a 0,
       or ``WSTRB[0]`` low, neither requests nor cancels); a read gives the
       requests still pending (0)
   * - 0x14
     - ``STATUS``
     - RO
     - ``[0]`` ``READY`` (init done), ``[1]`` ``RUNNING`` (first valid seen),
       ``[2]`` ``BANK`` (active half), ``[3]`` ``TAP_VALID``, ``[4]``
       ``TAP_PENDING``
   * - 0x18
     - ``SYMBOLS``
     - RO
     - symbols presented on ``sym_data`` since init, wrapping at ``2^32``
   * - 0x1C
     - ``EVENTS``
     - RO, write clears
     - ``[15:0]`` ``MISSED``, ``[31:16]`` ``OVERRUN``, each saturating at
       0xFFFF; a write clears the bytes whose ``WSTRB`` bit is set
   * - 0x20
     - ``TAP_SELECT``
     - RW
     - ``[3:0]`` FIR ``p = 4j + i``, ``[11:8]`` lane ``k``; a write starts a
       readback
   * - 0x24
     - ``TAP_I``
     - RO
     - I part of the tap read back, 23 bits sign-extended (0)
   * - 0x28
     - ``TAP_Q``
     - RO
     - Q part of the tap read back, 23 bits sign-extended (0)

Unused bits read as zero and ignore writes. Every register is in the
``clk`` domain and keeps its value through an AXI reset. A core reset
returns every register to its reset value.

``TAP_SELECT`` whose lane number, after the byte strobes apply, is ``TAPS``
or more is answered ``SLVERR``, keeps its value and starts nothing. A write that starts a readback clears
``TAP_VALID`` and sets ``TAP_PENDING``; the capture sets ``TAP_VALID`` and
clears ``TAP_PENDING``, and ``TAP_I`` and ``TAP_Q`` then hold the tap.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests in one ``clk`` cycle
     - outcome
   * - write of ``CONTROL``, ``STEP`` or ``LOOP`` and the copy at the end of
       phase 15
     - the copy takes the old value; the new one is in force from the frame
       after next
   * - write of ``COMMAND`` in the last cycle of a frame
     - the written request waits for the following boundary; one already
       pending is served at this boundary
   * - ``SAVE`` and ``RESTORE`` both pending at a boundary
     - restore in the next frame, save in the frame after
   * - ``SAVE`` requested again while pending
     - one save
   * - write of ``EVENTS`` and a missed or overwritten pair
     - the written bytes are cleared and the event is counted from the
       result (after a whole clear it reads 1)
   * - write of ``TAP_SELECT`` and the completion of the pending readback
     - the completion is discarded and the new request is pending
   * - completion whose lane and FIR differ from the pending request
     - discarded
   * - take and valid
     - the take gets the old pair, the new pair stays with the flag set
