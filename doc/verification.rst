Verification
============

This page gives the enable gaps that the testbench's gap runs cover. The
enable, init, save, restore and readback are as in the Amberjack-MEQ
specification, sections Input and frame alignment; Settings, save, restore
and readback; and Init.

Gap runs
--------

The gap runs are ``+test=gaps +seed=1`` and ``+test=gaps +seed=2``. Each has
two parts, and every symbol of both is checked bit-exactly against the
model's vectors.

- Workload part: the ``workload`` case, 1000 symbols, with random gaps of 1
  to 500 cycles.
- Events part: a core reset with ``smp_en`` low from the reset into init,
  then toggling in every cycle to past the end of init; then the ``events``
  case, 500 symbols, with the same random gaps. Its register writes,
  including the saves and restores that its vectors follow (frames 150,
  330, 380, 381 and 440), are written in a pause at a random phase of the
  frame before. A pause at a random cycle of the frame that carries out
  each save or restore follows, or before that frame when the next writes
  come first. Readbacks are requested at random cycles, half of them in a
  pause, followed by one to three enabled cycles and a second pause in
  which ``STATUS`` must read ``TAP_PENDING``. One stretch of 64 to 160
  cycles toggles the enable in every cycle.

In run 007 both gap runs passed on the RTL (sign-off ``bench``) and on the
synthesized and the final netlist (sign-off ``gatesim``), every symbol
bit-exact.

A gap is a maximal run of cycles with ``smp_en`` low while traffic runs,
counted when it ends, so the bench's own pauses count too.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - kind
     - counted
     - produced by
   * - ``single``
     - gaps of one cycle
     - random gaps, toggling
   * - ``over_frame``
     - gaps longer than 16 cycles
     - random gaps, pauses
   * - ``over_two_frames``
     - gaps longer than 32 cycles
     - random gaps, pauses
   * - ``at_boundary``
     - gaps whose first low cycle holds back phase 0
     - random gaps, pauses
   * - ``mid_frame``
     - gaps that hold back any other phase
     - random gaps, pauses
   * - ``through_init``
     - inits with ``smp_en`` low in one of their 32 cycles or more
     - events part, core reset
   * - ``through_save``
     - gaps that begin after a ``SAVE`` write is answered and before the
       frame that carries it out ends
     - events part
   * - ``through_restore``
     - the same for ``RESTORE``
     - events part
   * - ``through_readback``
     - gaps that begin after a ``TAP_SELECT`` write is answered and before
       ``STATUS`` reads ``TAP_VALID``
     - events part
   * - ``toggling``
     - stretches of 32 cycles or more of traffic in which ``smp_en``
       changes in every cycle
     - events part

Counts
------

Each run prints its counts after the workload part and for the whole run,
in the line ``GAP COVERAGE``, and fails if a kind counts zero in the whole
run. The counts below are workload part / whole run, from ``make bench``
(the project's simulator) and from the sign-off ``bench`` check
(Verilator), at ``TAPS`` 10.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - kind
     - ``make bench``, seed 1
     - ``make bench``, seed 2
     - sign-off, seed 1
     - sign-off, seed 2
   * - ``single``
     - 298 / 471
     - 305 / 497
     - 303 / 475
     - 305 / 520
   * - ``over_frame``
     - 152 / 234
     - 152 / 238
     - 150 / 240
     - 150 / 217
   * - ``over_two_frames``
     - 103 / 145
     - 82 / 126
     - 101 / 154
     - 82 / 119
   * - ``at_boundary``
     - 289 / 422
     - 298 / 431
     - 293 / 427
     - 298 / 433
   * - ``mid_frame``
     - 619 / 992
     - 642 / 1033
     - 619 / 1001
     - 635 / 1040
   * - ``through_init``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1
   * - ``through_save``
     - 0 / 7
     - 0 / 6
     - 0 / 7
     - 0 / 5
   * - ``through_restore``
     - 0 / 8
     - 0 / 5
     - 0 / 9
     - 0 / 13
   * - ``through_readback``
     - 0 / 26
     - 0 / 30
     - 0 / 30
     - 0 / 34
   * - ``toggling``
     - 0 / 1
     - 0 / 1
     - 0 / 1
     - 0 / 1

The two simulators order the bench's processes at one clock edge
differently, so pauses can move by a cycle and the gaps drawn after them
differ. The workload part under ``make bench`` takes the same cycles as
before the counts were added (32,913 and 30,650 for seeds 1 and 2).

With the toggling stretch taken out, or with the enable high through init,
a copy of the testbench failed ``+test=gaps +seed=1`` under the project's
simulator with ``gap coverage: no gap of kind toggling in test gaps`` and
``... through_init ...``. With the pauses in the save and restore frames
taken out, the run still passed with ``through_save=5`` and
``through_restore=3``, from random gaps, readback pauses and the pause for
the writes of frame 381 while the save from frame 380 waits.

The derivative ``amberjack_meq_t12`` runs the same testbench and the same
twelve runs, with its top named by the define ``MEQ_DUT`` in its design
file (the testbench overrides no parameter). The testbench reads the tap
count from the ``ID`` register and takes the vectors of
``tests/cases/taps12`` from the reference model. The figures above are
those of ``amberjack_meq``; the derivative's sign-off bench, gate
simulations, coverage and mutants are in run 011.

Not covered or not bit-exact
----------------------------

- Readbacks before the ``events`` case's final taps are in force (frame 442
  on) are checked for completion only, because the vectors hold only the
  final taps; later ones are compared with them. Per run 5 to 7 were
  compared and 13 to 15 checked for completion only.
- Saves and restores come only at the ``events`` case's frames; the phase of
  the write and the gaps around it are random.
- One init per run has the enable low; after it only ``STATUS``, the
  settings and the bit-exact symbols of the ``events`` part are checked.
- Toggling comes from one stretch per run, not from the random gaps.
- ``through_save``, ``through_restore`` and ``through_readback`` are timed
  from the write's response, the boundary from the enabled cycle at which
  the write was taken, and a readback's end from the ``STATUS`` poll that
  sees it, a few cycles after the capture. Only the readbacks in a pause are
  confirmed pending by the block.
- The gap runs are not among the runs at other tap counts
  (``make bench-taps``).
- The sign-off bench allows twelve runs at most, and there are twelve, so
  these cases extend the two gap runs instead of forming a run of their own.

Register file testbench
-----------------------

``tb/meq_regs_tb.sv`` tests the register file alone against the
specification's register map and AXI4-Lite rules, with ``aclk`` at half
``clk`` and rising edges aligned. It drives the symbol strobe on 7 cycles in
8 until ``SYMBOLS`` passes 2^24 + 4,096, reads the counter exactly at every
power of two and around bit 19, and checks ``EVENTS`` with saturation and
byte clears, the reset values, writes to read-only registers, unused
offsets and the response timing. It runs at the level's tap count with
``make regs-bench`` (part of ``make ci``) in about 8 s, because the system
testbench cannot reach 524,288 symbols within its time limit. It does not
exercise the tap capture path, the save and restore handshake, or a reset
during an access.

Reset testbench
---------------

``tb/amberjack_meq_reset_tb.sv`` tests the AXI port around each reset and
the first access after it, against the specification, section Resets. It
stands beside the locked testbench with a top of its own. ``make
reset-bench`` (part of ``make ci``) runs its seven runs in about 1.3 s, and
sign-off runs them as an extra bench for coverage and mutants.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - case
   * - ``pulse_high``
     - ``aresetn`` pulses inside the high phase of ``aclk``, six pairs of
       offset and width between 20 and 400 ps, each once with a read and
       once with a write of ``STEP`` offered at the first rising ``aclk``
       edge after the release
   * - ``pulse_period``
     - a pulse of one ``clk`` period between two rising ``aclk`` edges,
       starting 20 ps, half a period and one period less 20 ps after the
       first, with a read and a write
   * - ``pulse_stopped``
     - pulses of 0.2 ns and 3 ns with both clocks stopped, with a read and
       a write
   * - ``axi_release``
     - ``aresetn`` low for eight ``aclk`` cycles, with the port idle or
       with a ``READY`` up at the fall, released at either ``aclk`` phase
   * - ``core_fall``
     - ``rst_n`` falling at twelve consecutive ``clk`` edges while reads
       and writes are offered back to back, and the four pairs of fall and
       release phases
   * - ``core_release``
     - an access offered during a core reset, released at either phase
   * - ``core_pulse``
     - ``rst_n`` pulses that span no rising ``clk`` edge: 45 ps at four
       offsets and 627 ps, in the ``clk`` period after a rising ``aclk``
       edge and in the one after the ``clk`` edge between, and 0.2 ns and
       3 ns with both clocks stopped, once low and once with ``aclk`` high
       after an ``aclk`` edge; each after each of the three ``aclk`` edges
       of a stream of reads of ``STEP`` offered back to back and of a
       stream of writes (84 cases)

Every run checks that each transfer taken is answered exactly once, that
no transfer is taken at an ``aclk`` edge after the synchronized core reset
asserts until init has ended, that ``READY`` is low from 1.0 ns after
``aresetn`` falls until the port opens, that a read returns the value then
held, that a write is applied only if it is answered or its ``READY`` rose
before ``aresetn`` fell, and that the first transfer comes at the sixth
rising ``aclk`` edge after ``aresetn`` rises and at the 21st after ``rst_n``
rises.

``core_pulse`` also checks that the clocks stopped at the levels given,
that ``aclk`` rises again at the expected ``clk`` edge after the restart and
that ``clk`` did not rise while ``rst_n`` was low. On the RTL of commit
e67719b it fails in 28 of its 84 cases at both levels (counted on a copy of
the bench without the limit of 20 failed checks): after every pulse in the
``clk`` period that follows an ``aclk`` edge, running or stopped, that finds
an access offered to the idle engine, the access is taken at the sixth
``clk`` edge after the pulse, during init, and answered. The cases placed
after the third ``aclk`` edge of the stream pass there, because a
``READY`` is already up at the pulse. With the register file of commit
9143cd8 all 84 pass at both levels.

On the RTL of commit ac75b31, simulated outside the project's build, five
runs fail: after each ``aresetn`` pulse the read or write is taken at the
third edge and never answered, and the write is applied; in
``axi_release`` ``AWREADY`` and ``WREADY`` are still high 1.0 ns after
``aresetn`` falls; in ``core_fall`` four of the twelve falls end with a
transfer taken after the synchronized core reset asserted and answered
``SLVERR``. ``core_release`` passes there, because the release timing did
not change, and fails on a copy of the RTL whose synchronized reset is
released one edge later (first transfer at the 22nd edge).

Because a ``READY`` may take up to 1.0 ns to fall, the bench cannot see
``READY`` low during pulses shorter than that, and checks it only in the
3 ns pulse and the eight-cycle resets. ``READY`` of ``STATUS`` at the 37th
``clk`` edge is checked by the locked testbench, not here.

Restart testbench
-----------------

``tb/amberjack_meq_restart_tb.sv`` checks that a core reset in mid-traffic
returns the ``clk`` domain to its power-up state (specification, section
Resets). Three instances of the level run on the same clocks.
``reference`` stays in its power-up reset, ``restarted`` gets ``rst_n`` low
for several cycles and ``pulsed`` a pulse that spans no ``clk`` edge, each
after traffic with settings written, a save, a missed and an overrun pair
and a readback, and the bench checks that their taps have moved from their
initial values. All three are released together and then get the same
pairs and AXI accesses. Every symbol, every register after the release and
nine tap readbacks must match the reference. ``+test=mid_traffic`` resets
with the enable high and a save pending, and ``+test=pending`` resets in an
enable pause with a readback, a save and a restore pending and ``FREEZE``
set. ``make restart-bench`` (part of ``make ci``) runs both in about 0.5 s,
and sign-off runs them as an extra bench.

The bench fails on a copy of itself that changes one sample bit for
``pulsed``, and on RTL copies whose core reset leaves the bank bit or the
holding register's full flag unchanged. It was written for the survivors
of the derivative's mutation check at ``meq_lane.sv`` line 189
(``write_valid`` held high in lanes 3 and 7) and passes on them: their extra
writes of tap word 0 come in the first two cycles of the priming frame, the
read of that word at phase 0 gets the old word because the tap register
file reads before it writes, and the write-back at phase 2 rewrites the
word before it is read again. With a memory model that returns the new
word on a collision the bench fails on all three copies (lane 3 and 7 of
``amberjack_meq_t12``, lane 3 of ``amberjack_meq``). The bench compares
instances with each other, so a fault that power-up and a restart share is
left to the locked testbench.

Power-up and the symbol count
-----------------------------

The specification's section Resets lets the core's outputs stay undefined
until the synchronized core reset reaches them, which took three ``clk``
edges in the RTL of that run. The bench leaves the outputs
unchecked for the first 12 cycles of power-up (``outputs_known``), but it
counted every high ``sym_valid`` as a symbol from the first cycle and
compared that count with ``SYMBOLS``.

In the first whole sign-off of the layouts of commit b10e104 (run 014),
the gate-level run of ``amberjack_meq``'s finished netlist from the second
random start (initial values drawn with the simulator's seed 2) failed
every test that reads ``SYMBOLS``, each one symbol short of the bench's
count (``+test=registers``: 0x000000a0 against 0x000000a1). The other two
random starts, the all-ones start and every run of the synthesized netlist
passed. A copy of the bench that printed ``sym_valid`` while the outputs
were not yet known, built on the same netlist with the sign-off's own
compile command, showed it high in cycle 2 of power-up from that start and
from no other. Which register powers up high follows from the netlist's
structure, so earlier layouts did not show it. The bench now counts symbols
only once the outputs are known (commit 3f18160); the same copy with that
change passed ``+test=registers`` and ``+test=workload`` from that start.
The check of ``SYMBOLS`` itself is unchanged, and the register file
testbench, which failed on the bit-19 mutant of the counter (run 013),
checks the counter on its own (section Register file testbench).

Outputs in reset
----------------

From release 1.3 on, ``sym_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid``
are low while their reset inputs are low (specification, section Resets).
Release 1.3 carried the RTL and testbench changes as patches in
``eco/reset_outputs/`` of its commit. From release 1.4 the RTL holds the
change and ``tb/amberjack_meq_tb.sv`` is that testbench, locked with its
vectors; a change of the design never changes it. Sign-off runs it in the
same twelve runs as release 1.2, which also check:

.. list-table::
   :header-rows: 1

   * - run
     - added check
   * - every run
     - both resets low from time 0 with the clocks running; the three valids
       are 0 a quarter period after every ``clk`` edge from the first to the
       end of power-up
   * - ``events +start=clockless``
     - both resets low with no clock, released, the clocks started 20 ns
       later; the valids are 0 every 0.25 ns until the clocks start and at
       every edge until the first access and the first pair
   * - ``core_reset``
     - ``rst_n`` falls 0.02 ns after the edge that raised ``sym_valid``;
       ``sym_valid`` is 0 0.627 ns later, before the next edge, and stays 0
       through the reset and init; then 150 symbols bit-exact
   * - ``axi_reset``
     - ``aresetn`` falls with a write response pending, then with a read
       response pending, ``BREADY`` and ``RREADY`` low and a write offered;
       the valid is 0 1.0 ns after the fall, no ``AWREADY``, ``WREADY`` or
       ``ARREADY`` is raised while the domain is in reset, and the write,
       withdrawn before the release, is not applied (readback)
   * - ``idle_reset``
     - 0.25 ns pulses of ``aresetn`` (a write, then a read response pending)
       and of ``rst_n`` (in a symbol's cycle) that span no clock edge; the
       valid is 0 in the pulse and until its domain has been reset again

The bench counts ``sym_valid`` as a symbol from the first ``clk`` edge
again (section Power-up and the symbol count), since the port is now low
whenever the count could go wrong.

In the simulator, each added check fails on the 1.2 RTL with its own message and
passes on the patched RTL, at both levels; a copy of the patched RTL
without the ``~reset`` term of the gate fails ``events +start=clockless``
and ``idle_reset``. The parts that release 1.2 had give the same symbols
and AXI responses cycle for cycle (run 016). Verilator starts the RTL's
registers at 0, so there the power-up and clockless checks pass on the 1.2
RTL; they act on the sign-off's gate-level runs from random starts. The
power-up check covers power-up only, not the resets inside the earlier
parts of the runs, and the valids are sampled a quarter period after each
edge, so an SDF run with a port delay near the specified 1.0 ns would fail
some of them while meeting the specification.

Clock gates of release 1.4
--------------------------

Release 1.4 gives the register groups that load rarely clock gates of
their own (specification, section Clocks). Each gate's enable is the
register's old load condition with its reset and clear terms, so the
locked testbench runs unchanged: all twelve runs pass on the RTL of both
levels, with coverage and mutants as before (run 019). The register file
bench covers the register file's gates, and ``make scan-sim`` shifts
through them in scan mode, where ``scan_en`` opens every gate. A lockstep
comparison of the old and new RTL, which compared every port and every
changed register in a million cycles of random traffic at four tap counts,
was run once outside the project and is not part of it (run 019); the
equivalence check covers the netlists against the new RTL only.
