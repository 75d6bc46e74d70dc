Amberjack-MEQ specification
===========================

Amberjack-MEQ equalizes four received streams of a 4x4 line-of-sight MIMO
link jointly and tracks the carrier phase of each. It takes two T/2-spaced
samples per stream per symbol from the timing interpolator, filters them
through a 4x4 matrix of complex fractionally spaced FIRs, removes the
residual carrier phase of each output stream with a decision-directed
phase-locked loop, slices to 1024-QAM and adapts every tap by LMS from the
slicer error. It is an ASAP7 hard macro clocked at 1.5 GHz, which is 16
times the 93.75 MBd symbol rate, so all four streams of one symbol are
processed in a frame of 16 enabled cycles.

Ports and registers are given in the interface description (Amberjack-MEQ
interface). This document gives the function, the number
formats, the frame schedule and the behaviour at resets, enable gaps and
irregular input. The reference model in ``model/`` implements the function
bit-exactly at symbol level and is the arbiter wherever this text is less
precise than a test needs.

Function
--------

Stream ``j`` delivers the early sample ``x_j[2n]`` and the late sample
``x_j[2n+1]`` of symbol ``n``. The FIR from input stream ``j`` to output
stream ``i`` has ``TAPS`` taps ``w_ij[k]``, and the FIR output of stream
``i`` is

.. code-block:: text

   y_i[n] = sum over j = 0..3 and k = 0..TAPS-1 of w_ij[k] * x_j[2n+1-k]

Samples before the first symbol are zero. ``TAPS`` is 10 in the built
design and may be set from 6 to 16.

Each output is derotated by its stream's phasor, sliced, and the slicer
error drives both the phase loop of that stream and the update of every
tap of the four FIRs that feed the stream. Two loop delays are fixed by
the architecture:

- the update computed from symbol ``n`` is in every tap that filters
  symbol ``n+2``;
- the phase computed from symbol ``n`` derotates symbol ``n+1``.

Number formats
--------------

All values are two's complement. ``round(v, s)`` means ``(v + 2^(s-1)) >> s``
with an arithmetic shift, and ``round(v, 0) = v``. ``satN(v)`` limits ``v``
to the range of an ``N``-bit signed number. Selecting the top bits of a
value is not a rounding.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - quantity
     - bits
     - definition
   * - sample ``x``
     - 10 I, 10 Q
     - from ``smp_data``
   * - tap ``w``
     - 23 I, 23 Q
     - 1.0 is ``2^21``; range -2.0 to just under 2.0
   * - multiplier tap ``w12``
     - 12 I, 12 Q
     - bits 22 to 11 of ``w`` (``w >> 11``)
   * - lane product ``P``
     - 23 I, 23 Q
     - ``PI = w12I*xI - w12Q*xQ``, ``PQ = w12I*xQ + w12Q*xI``
   * - tree sum ``S``
     - 27 I, 27 Q
     - sum of the ``TAPS`` lane products of one cycle, never saturated
   * - accumulator ``acc``
     - 26 I, 26 Q
     - ``acc = sat26(S)`` for ``j = 0``, then ``acc = sat26(acc + S)`` for
       ``j = 1, 2, 3``
   * - FIR output ``y``
     - 13 I, 13 Q
     - ``y = sat13(round(acc, 7))``
   * - phase ``theta``
     - 24, unsigned
     - one turn is ``2^24``; wraps
   * - frequency ``f``
     - 24
     - phase step per symbol, saturating
   * - phasor ``(c, s)``
     - 12, 12
     - cosine and sine of ``theta`` from the sine table; 1.0 is 1024
   * - equalized symbol ``z``
     - 12 I, 12 Q
     - ``zI = sat12(round(yI*c + yQ*s, 10))``,
       ``zQ = sat12(round(yQ*c - yI*s, 10))``
   * - decision index ``d``
     - 5 I, 5 Q
     - ``d = floor((z + 2048) / 128)``, that is ``{~z[11], z[10:7]}``
   * - decision ``dec``
     - 12 I, 12 Q
     - ``dec = 128*d - 1984``
   * - slicer error ``e``
     - 8 I, 8 Q
     - ``e = dec - z``, from -63 to 64
   * - phase detector ``pd``
     - 19
     - ``pd = eI*decQ - eQ*decI``
   * - error rotated back ``eb``
     - 12 I, 12 Q
     - ``ebI = sat12(round(eI*c - eQ*s, 6))``,
       ``ebQ = sat12(round(eI*s + eQ*c, 6))``
   * - tap update ``u``
     - 23 I, 23 Q
     - ``uI = round(ebI*xI + ebQ*xQ, STEP)``,
       ``uQ = round(ebQ*xI - ebI*xQ, STEP)``; zero while ``FREEZE`` is set

With identity taps, a sample of value ``x`` gives ``y = 8x``, so the
1024-QAM grid with a spacing of 16 at the input (levels ±8 to ±248) lands on
the slicer grid of spacing 128 (levels ±64 to ±1984).

Tap update
  For symbol ``n`` and every ``i``, ``j`` and ``k``:
  ``w_ij[k] = sat23(w_ij[k] + u)`` with ``u`` computed from ``eb_i[n-2]``
  and the sample ``x_j[2n-3-k]`` that the tap multiplied in symbol
  ``n-2``. The updated tap filters symbol ``n``. Errors before symbol 0 are
  zero.

Phase loop
  For stream ``i`` the phasor of ``theta_i[n]`` derotates ``y_i[n]`` and
  rotates ``e_i[n]`` back. Then

  .. code-block:: text

     f_i[n+1]     = sat24(f_i[n] + round(pd_i[n], KI))
     theta_i[n+1] = theta_i[n] + f_i[n+1] + round(pd_i[n], KP)   (mod 2^24)

  After reset ``theta = 0``, ``f = 0`` and the phasor is ``(1024, 3)``, the
  table's value for phase 0.

Sine table
  The quarter-wave table has 256 entries ``T[a] = floor(1024*sin(2*pi*(a +
  0.5)/1024) + 0.5)``, from 3 to 1024, sampled at the centre of each
  interval so that no rounding of the phase is needed. With ``q =
  theta[23:22]`` and ``a = theta[21:14]``:

  .. list-table::
     :header-rows: 1

     * - ``q``
       - sine ``s``
       - cosine ``c``
     * - 0
       - ``T[a]``
       - ``T[255-a]``
     * - 1
       - ``T[255-a]``
       - ``-T[a]``
     * - 2
       - ``-T[a]``
       - ``-T[255-a]``
     * - 3
       - ``-T[255-a]``
       - ``T[a]``

Start-up
  The outputs before the first pair reaches the centre tap are processed
  like any other: ``z = 0`` gives the decision index 16 and an error of 64 in
  I and Q, which adapts the taps from frame 2 on. The phase loop is
  decision-directed and pulls in from a residual phase of about 0.01 rad,
  so coarse carrier acquisition belongs upstream.

Initial taps
  After reset both halves of every tap memory hold identity taps:
  ``w_ij[k] = 2^21`` (1.0) for ``i = j`` and ``k = c``, and 0 otherwise,
  where the centre tap is ``c = 2*floor(TAPS/4) + 1`` (5 at ``TAPS = 10``).
  The centre tap is an odd index, so it multiplies an early sample, and
  ``y_i[n]`` then estimates the symbol sent ``(c-1)/2`` symbols earlier.

Frame schedule
--------------

Cycles are counted over enabled cycles only. Phase ``p`` runs from 0 to 15
in frame ``n``, and cycle ``16 + p`` of frame ``n`` is cycle ``p`` of frame
``n+1``. In phase ``p`` the lanes process FIR ``(i, j)`` with ``j = p div 4``
and ``i = p mod 4``. Lane ``k`` holds tap ``k`` of all sixteen FIRs, at word
``4j + i`` (that is ``p``) of the active half of its tap memory.

Lane and sum pipeline
~~~~~~~~~~~~~~~~~~~~~

For the FIR of phase ``p`` in frame ``n``:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - stage
     - cycle
     - operation
   * - U1
     - ``p-2``
     - four real products of the error register ``eb_i`` and the update
       sample ``x_j[2n-3-k]``
   * - U2
     - ``p-1``
     - combine into ``ebI*xI + ebQ*xQ`` and ``ebQ*xI - ebI*xQ``
   * - U3, R
     - ``p``
     - ``round(., STEP)``, forced to zero while ``FREEZE`` is in force;
       tap memory read of word ``{half, p}``
   * - A
     - ``p+1``
     - ``w = sat23(read data + u)``; a pending readback captures ``w``
   * - W, M1
     - ``p+2``
     - tap memory write of ``w`` to word ``{half, p}``; four real products
       of ``w12`` and the FIR sample ``x_j[2n+1-k]``
   * - M2
     - ``p+3``
     - combine into the lane product ``P``
   * - S1, S2
     - ``p+4``, ``p+5``
     - adder tree over the lanes
   * - ACC
     - ``p+6``
     - accumulate into output ``i``; for ``j = 3`` the register holds
       ``acc_i[n]`` during ``p+7``

The read half and the write half of phase ``p`` are fixed at stage R and
travel with the data, so a save or restore that starts at a frame boundary
also governs the two write-backs that fall into the next frame. A tap
memory never sees a read and a write of one word in one cycle: the write
at ``p+2`` is to word ``p`` and the read is of word ``p+2``. The settings
``STEP`` and ``FREEZE`` are read at U3, in the frame of phase ``p``.

Phase tracker pipeline
~~~~~~~~~~~~~~~~~~~~~~

For stream ``i`` and symbol ``n``, counted from the start of frame ``n``:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - stage
     - cycle
     - operation
   * - D0
     - ``19+i``
     - ``y = sat13(round(acc, 7))``
   * - D1
     - ``20+i``
     - four products of ``y`` and the phasor
   * - D2
     - ``21+i``
     - ``z``, rounded and saturated
   * - SL
     - ``22+i``
     - ``d``, ``dec`` and ``e``
   * - B1, P1
     - ``23+i``
     - products for ``eb`` and for ``pd``
   * - B2, P2
     - ``24+i``
     - ``eb`` and ``pd``
   * - X1, LF
     - ``25+i``
     - first broadcast register of ``eb``; ``f`` and the proportional term
   * - X2, NCO
     - ``26+i``
     - second broadcast register of ``eb``, which reaches the lanes during
       ``27+i``; ``theta``
   * - T1, T2
     - ``27+i``, ``28+i``
     - sine table; the phasor for symbol ``n+1`` is in its register from
       ``29+i``

The phasor of symbol ``n`` is read at D1 (``20+i``) and B1 (``23+i``), and
the phasor of ``n+1`` is written at ``28+i`` and first read at ``36+i``, so
the phase loop closes with 7 cycles to spare.

Loop budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event, for output stream ``i``
     - cycle from the start of frame ``n``
   * - last product of ``y_i[n]`` (FIR ``(i, 3)``, ``p = 12+i``) leaves the lanes
     - ``16+i``
   * - ``acc_i[n]`` complete
     - ``19+i``
   * - ``e_i[n]`` complete
     - ``23+i``
   * - ``eb_i[n]`` at the lanes
     - ``27+i``
   * - last use of ``eb_i[n-1]``: U1 of FIR ``(i, 3)`` in frame ``n+1``
     - ``26+i``
   * - every lane loads ``eb_i[n]``: phase ``12+i`` of frame ``n+1``
     - ``28+i``
   * - first use of ``eb_i[n]``: U1 of FIR ``(i, 0)`` in frame ``n+2``
     - ``30+i``
   * - phasor for symbol ``n+1`` ready
     - ``29+i``, needed at ``36+i``

Each stream's error is loaded at its own phase because the four errors
arrive three cycles apart, and no single phase lies between the last and
first use of all four. Each load has one cycle of margin on both sides.

Samples
~~~~~~~

Each lane keeps, for each input stream ``j``, one FIR sample and one update
sample of 20 bits. Lane ``k`` with ``a = floor(k/2)`` needs, for frame
``m``, the FIR sample ``x_j[2m+1-k]`` from the pair of symbol ``m - a`` and
the update sample ``x_j[2m-3-k]`` from the pair of symbol ``m - a - 2``.
Even lanes take the late sample of the pair and odd lanes the early one.
The pairs of symbols ``m`` down to ``m - floor((TAPS-1)/2) - 2`` are
needed, ``A = floor((TAPS-1)/2) + 3`` pairs (7 at ``TAPS = 10``, 10 at 16).

Stream ``j`` has a sample bus of one pair. Counted from the start of frame
``m``, the pair of age ``a`` (symbol ``m - a``) is on the bus during cycle
``4j - 2 - a``, and the lanes that need it load it at the end of that
cycle. The use windows, counted at the stage that reads each register, and
the load cycles are:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - register of lane ``k``, stream ``j``
     - read in frame ``m-1`` until
     - read in frame ``m`` from
     - loaded at the end of
   * - FIR sample (read at M1)
     - ``4j - 11``
     - ``4j + 2``
     - ``4j - 2 - a``
   * - update sample (read at U1)
     - ``4j - 15``
     - ``4j - 2``
     - ``4j - 4 - a``

Every lane asserts that no sample register is loaded inside its use window.

The sample memory of stream ``j`` is a circular buffer of 32 pairs at
address ``symbol mod 32``. For frame ``m`` it reads age ``a = 1 .. A-1`` at
cycle ``4j - 4 - a`` into the bus register, and writes the newest pair
(symbol ``m``) at cycle ``4j - 4``. The newest pair goes to the bus from
the newest-pair register. That is at most 10 accesses in 16 cycles, and
none coincide.

Input and frame alignment
-------------------------

``smp_valid`` and ``smp_en`` are registered at the port every cycle, and
``smp_data`` in every cycle in which ``smp_valid`` is high. The registered
pair is read only while the registered valid is high. The registered
enable ``en`` holds, during the cycle in which it is low, every register,
accumulator, loop state and memory of the symbol datapath: none of them
changes at the end of that cycle. It is not pipelined.

The holding register takes the registered pair whenever the registered
valid is high, whatever the enable, and sets its full flag. At phase 11 of
frame ``m-1`` the take copies the holding register into the newest-pair
register as symbol ``m`` and clears the flag. A take and a valid in the
same cycle take the old pair and keep the new one, with the flag set.

- A take that finds the flag clear uses the pair left in the holding
  register, which repeats the previous symbol, and increments ``MISSED``.
- A valid that finds the flag set and no take in that cycle overwrites the
  pair and increments ``OVERRUN``. The older pair is lost.

After init the scheduler waits for the first registered valid. The first
enabled cycle after it is phase 0 of frame -1, a priming frame in which
the lanes and the sample memories run but no product reaches the phase
trackers and no symbol is presented. Frame 0 processes the first pair.
While the scheduler waits, the settings are copied in every enabled cycle,
and the copy at the end of the priming frame puts a setting written before
traffic in force from frame 0. ``FREEZE`` is forced in frame -1, which
changes nothing observable because the errors before symbol 0 are zero.

In the reference model the valid of pair ``q`` is placed at enabled cycle
``V_q``, counted from phase 0 of frame -1, meaning that the pair is in the
holding register before that cycle executes. The take for frame ``m`` is
enabled cycle ``16m + 11``. The first pair has ``V_0 = 0``, ``V_q`` rises
strictly, and a pair sent every 16 enabled cycles has ``V_q = 16q``. A pair
with ``V_q = 16m + 11`` is taken for frame ``m``, and one with ``V_q = 16m +
12`` (a valid in the take cycle) for frame ``m+1``.

Output
------

The symbol register loads ``z`` and ``d`` of all four streams of symbol
``n`` at the end of cycle 26 of frame ``n`` (phase 10 of frame ``n+1``).
``sym_valid`` is the valid register ANDed with the registered enable, so it
is high for exactly one enabled cycle per symbol, phase 11 of frame
``n+1``, and a symbol held through a stall is presented once. The symbol
rate is one symbol per stream every 16 enabled cycles.

Settings, save, restore and readback
------------------------------------

The register file is on ``clk`` and is not held by the enable. Its
settings (``STEP``, ``FREEZE``, ``KP``, ``KI``) are copied into registers
of the datapath at the end of phase 15 of each frame, and are in force for
the whole next frame ``F``. A setting in force in frame ``F`` governs the
tap updates into the taps that filter symbol ``F`` (``STEP``, ``FREEZE``,
read at U3) and the loop update from symbol ``F-1`` that gives
``theta[F]`` (``KP``, ``KI``, sampled at D0 and used at LF, phases ``3+i``
and ``9+i`` of frame ``F``, which are cycles ``19+i`` and ``25+i`` of frame
``F-1``).

Each tap memory holds two halves of 16 words. The bank bit selects the
active half, and the other holds the saved taps. Save and restore are
requested through ``COMMAND`` and act on all lanes in the frame that
follows the next frame boundary. A request written before the first valid
is served at the end of the priming frame, so frame 0 carries it out.

- Normal frame: read the active half, write the adapted taps to it.
- Save frame: read the active half, write the adapted taps to the other
  half, then flip the bank bit at the end of the frame. The new saved half holds the taps from
  before that frame's update, and no update is lost.
- Restore frame: read the saved half, adapt those taps and write them to
  the active half. The saved half is unchanged.

If both requests are pending at a boundary, the restore is done first and
the save stays pending for the next frame.

A readback names lane ``k`` and FIR ``p``. The request carries its lane and
FIR number to the lanes, and lane ``k`` captures ``w`` at stage A of phase
``p``: the tap that filters the symbol of that frame. The captured data
returns with the lane and FIR number, and the register file accepts it only
while a readback of exactly that tap is pending, so a completion for
another tap is discarded. One captured for an earlier request of the same
tap completes the pending request. The request reaches the lanes at the end
of the first enabled cycle after the write acts, lane ``k`` captures ``w``
at stage A of the first phase ``p`` whose cycle follows that, and
``TAP_VALID`` rises at the end of the second enabled cycle after stage A.
While the enable is low or before the first valid it waits. A new request
replaces a pending one.

Init
----

Memory contents are unknown at power-up. Init begins in the cycle after the
first cycle without the synchronized core reset and lasts 32 cycles, which
do not wait for the enable. In them the scheduler writes identity taps to
both halves of every tap memory and zeros to every sample memory, one word a
cycle, so ``READY`` rises 33 cycles after the synchronized reset ends. The
init counter, the ready and running flags and the lanes' copies of the
init and running flags run on the free clock, because init and the start
must not wait for the enable. A lane's copy of the init address is read
only during init, and it is clocked only in reset, during init and in the
cycle before init. The block is ready when init ends. A ``smp_valid``
registered before the edge at which ``READY`` rises is ignored, and until
that edge ``sym_valid`` is low and the AXI port takes no transfer.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
is asserted asynchronously into the first two stages of its synchronizer
and released through them, and three more plain stages follow, so that both
assertion and release reach the logic on a clock edge of the domain's own
clock. Every other register takes the synchronized reset as a synchronous
input. The first plain stage is the early reset: it rises at the first
rising edge of the domain's clock after the reset input falls, and the
synchronized reset asserts two edges after it and is released one edge
after it falls. Counted in rising edges of the domain's clock after the
reset input falls, the early reset is high from the first edge, the
synchronized reset from the third, and the registers take it at the
fourth; counted after the reset input rises, the registers are free from
the fifth edge on. A reset input that falls and rises again with no
rising edge between resets its domain in the same way: the early reset is
high for two cycles and the synchronized reset for one, and the registers
take it at the fourth edge after the pulse.

Core reset alone (``rst_n``)
  Everything on ``clk`` is reset: the datapath, the scheduler, the
  register file with its settings and counters, and the request side of
  the AXI handshake. Init then runs and the scheduler waits for a first
  valid. The AXI engine stays out of reset and keeps a response that is
  already valid until the host takes it. It takes no transfer after the
  edge at which the synchronized core reset asserts until init ends, and
  an access that it took before is applied and answered as usual.

AXI reset alone (``aresetn``)
  The AXI engine is reset and drops any access in progress, with no
  response. The register file keeps its settings and the equalizer runs on.
  A write whose ``AWREADY`` and ``WREADY`` the engine raised before
  ``aresetn`` fell is applied, whether or not its handshake completed; one
  offered later is not. A pending readback stays pending and completes.

Outputs in reset
  While ``rst_n`` is low, ``sym_valid`` is low, from power-up and whether or
  not ``clk`` runs. While ``aresetn`` is low, ``s_axi_bvalid``,
  ``s_axi_rvalid``, ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` are low. Each of these ports is its internal signal
  ANDed with its domain's out-of-reset term, which is high only when the
  second asynchronously cleared synchronizer stage is released and the
  second plain stage is clear. A port therefore falls asynchronously
  when its reset input falls, within 1.0 ns at the slow and the fast corner
  (with the port load of the integration notes, section Port timing), and
  stays low after the release until the synchronized reset has released
  the logic, also when the reset spans no clock edge. The register file
  counts symbols on the internal ``sym_valid``, and the AXI engine frees
  its response slot on the internal valids and serves an access on its
  internal readies, so the register state and the outcomes of each reset
  given above do not depend on the gate.
  ``sym_data`` is undefined while ``sym_valid`` is low. Layouts before
  release 1.3 have no gate: there the three ports are undefined until the
  synchronized reset reaches their registers, two plain stages and one
  edge after the reset input falls.

AXI port and resets
  No ``READY`` of the AXI port completes a handshake at an ``aclk`` edge at
  which the engine or the register file is in reset, and the port takes no
  transfer while ``aresetn`` is low or the core is in reset or init. The
  engine raises ``READY`` one ``aclk`` edge before the handshake, and the
  register file acts at the ``clk`` edge between. The engine raises no
  ``READY`` at an ``aclk`` edge at which either early reset or the
  synchronized core reset is high, or its copy of ``READY`` of ``STATUS``,
  taken one ``clk`` edge after that flag, is low. Each early reset leads
  its synchronized reset by two edges, and the synchronized core reset is
  high at the edge at which the register file takes it, also after a reset
  input that falls and rises again between two rising edges; so a
  ``READY`` that the engine has raised meets neither reset: its access is
  applied and answered once, unless ``aresetn`` falls first.
  After ``rst_n`` falls, the last transfer is taken at the latest at the
  edge at which the synchronized core reset asserts.

First access after a reset
  The counts hold for an access offered before the port opens, with the
  other domain out of reset and the engine idle, also for a reset input
  that falls and rises again between two rising edges. After ``aresetn``
  rises, with the core ready, the port raises ``READY`` after the fifth
  rising ``aclk`` edge and takes the transfer at the sixth. After ``rst_n``
  rises, ``READY`` of ``STATUS`` rises at the 37th rising ``clk`` edge
  (section Init), the port raises ``READY`` after the first ``aclk`` edge
  that comes at least two ``clk`` edges later and takes the transfer at the
  next ``aclk`` edge: the 21st rising ``aclk`` edge after ``rst_n`` rises,
  at either phase of the release.

Clocks
------

``clk`` (1.5 GHz) clocks everything but the AXI4-Lite engine, which runs
on ``aclk`` (750 MHz). The constraints give ``clk`` a period of 666.65 ps and
``aclk`` exactly twice that, within the specified 0.6667 ns and 1.3333 ns,
because periods that are not an exact ratio make the timer pair edges 0.1 ps
apart. ``aclk`` is ``clk`` divided by two
on the chip, with rising edges aligned at the block's pins, so the engine
and the register file talk through registers timed as synchronous paths
with no synchronizer. The chip must deliver the two pins within 30 ps of
each other at every corner. The block's constraints add these 30 ps to the
setup and hold uncertainty of every path between the two clocks, and chip
sign-off must check the pin skew at the slow and fast corners.

Every register group of the symbol datapath sits behind a clock gate
(``meq_icg``). A gate's enable is the registered enable ANDed with the
group's own enable, ORed with the synchronized reset and the init state,
so that reset and init complete whatever the interpolator does. A
register group with nothing to initialize takes init like reset, so that a
gate opened by init loads no value from the idle pipeline. The tap and
sample memories are clocked through gates of the same kind. Their write
enables are low from the second rising ``clk`` edge at which the
synchronized reset is high (a write in progress completes at the first),
and init rewrites every word.

The register groups below change rarely and are clocked through gates of
their own, only in the cycles given in the table. The register file is
not held by the registered enable, and its ``s_axi_rdata`` register is
gated on ``aclk``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - clocked when
   * - port register of ``smp_data``
     - ``smp_valid`` is high at the port
   * - init address copy of each lane
     - reset, init and the cycle before init
   * - readback completion data of the scheduler
     - an enabled cycle with a completion from a lane or the enabled cycle
       after it, reset, init
   * - ``SYMBOLS`` counter
     - a symbol is presented, reset
   * - ``EVENTS`` counters
     - a missed or overwritten pair, a write to ``EVENTS``, reset
   * - ``TAP_I`` and ``TAP_Q``
     - the pending readback completes and no new one starts, reset
   * - answer of the register file to an access
     - the register file acts on an access
   * - ``s_axi_rdata``
     - a read ends

Test
----

Every flip-flop except the first two stages of each reset synchronizer is a
scan flip-flop, in 8 chains. Chains 0 to 6 hold ``clk`` registers and chain
7 the ``aclk`` registers, so no chain mixes the clocks, and no chain ends on
a synchronizer's first stage. In mode ``shift``, ``scan_en`` is 1, both
clocks run at 4 ns and every clock gate is open through its test enable.
ASAP7's scan flip-flop has an inverting output, so a chain inverts the
data once per flip-flop.
