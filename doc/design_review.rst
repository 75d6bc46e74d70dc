Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and worked from the statement of work and the plan alone. A second
reading of the plan later added four cases (S1 to S4). Each finding below
is a failing case that held for the plan as written, the fix that the
specification now carries, and the test or run that would fail on the
fault. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All four errors latched at one phase. Stream 3's error arrives at
       cycle 30 while FIR (0,0) of the next frame but one starts its update
       at cycle 30, so FIRs (0,0) and (1,0) adapt with a stale error.
     - high
     - Each stream's error is loaded at its own phase ``12+i`` of frame
       ``n+1``, between its last and first use.
     - Lane assertion on the load phase; ``workload`` bit-exact with a
       nonzero step; ``events`` reads back FIR (0,0) taps against the model.
   * - R2
     - With ``smp_en`` low through a core reset, gated registers see no
       edge and keep power-up values.
     - high
     - The synchronized reset and the init state are ORed into every clock
       gate enable. Memory write enables are low from the second ``clk``
       edge at which the synchronized reset is high (a write in progress
       completes at the first), and init rewrites every word.
     - ``idle_reset``; four-state simulation with ``smp_en`` low through
       reset and 200 cycles after.
   * - R3
     - Init waited for the enable and the AXI port waited for init, so
       releasing reset with the interpolator stopped left the port closed.
     - high
     - Init takes 32 cycles whatever the enable; the register file and AXI
       engine are not held; settings reach the datapath at a frame boundary.
     - ``idle_reset`` (access in the first cycle after reset, watchdog,
       write inside a 10-cycle enable gap).
   * - R4
     - A save frame copied taps without adapting them, losing one update.
     - high
     - A bank bit selects the active half; save writes the adapted taps to
       the other half and flips the bit; restore adapts the saved taps.
     - ``events`` (save and restore in traffic, bit-exact, then readback).
   * - R5
     - Sample registers reloaded inside their use window, counted at the
       wrong stage, so lanes 0 and 1 took symbol ``n+1`` too early.
     - medium
     - Windows counted at the reading stage and tabulated in the
       specification.
     - Lane assertions on every load; ``workload`` bit-exact.
   * - R6
     - A valid in an enable-low cycle was lost; nothing aligned the frame to
       the first valid.
     - medium
     - The holding register loads on valid alone with a full flag; the
       first valid starts frame -1; missing and overwritten pairs are
       counted and defined.
     - ``valid`` and ``gaps`` bit-exact, with ``MISSED`` and ``OVERRUN``.
   * - R7
     - The tap memory view's own clock energy (about 8 mW) plus the
       specified 2.5 mW counted memory power about three times over.
     - medium
     - Sign-off reads run-time copies of the memory views without internal
       power.
     - Sign-off power and IR run on the routed layout: macro power and each
       memory's line in the instance report.
   * - R8
     - A flat 82,000-cell run was estimated at two hours per landing.
     - medium
     - None in the plan: the estimate rested on the open flow's run times.
     - The CI flow's run time, recorded in the run records.
   * - R9
     - The enable budget was stated as 490 ps of nominal delay; recomputed,
       it is about 425 ps.
     - low
     - Budget restated; at most one buffer level below each gate.
     - Enable report at SS and FF after clock tree synthesis.
   * - R10
     - For odd ``TAPS`` the pair range ``n - TAPS/2`` was one pair short.
     - low
     - The range is ``n+1`` down to ``n - ceil(TAPS/2)`` (in the
       specification, ``A = floor((TAPS-1)/2) + 3`` pairs for a frame).
     - ``make bench-taps``: the testbench's workload, events, valid, sweep
       and stress runs with the design at ``TAPS = 7`` and 16, bit-exact
       against the model, outside the signed-off bench.
   * - R11
     - At ``TAPS = 16`` the imaginary sum of one cycle reaches ``2^25``,
       beyond a 26-bit register.
     - low
     - The tree is 27 bits; the accumulator saturates at 26.
     - Directed model check at ``TAPS = 16`` with full-scale taps and
       samples; the stress case at ``TAPS = 16`` in ``make bench-taps``.
   * - S1
     - An asynchronous AXI reset assertion reaches the address and strobe
       registers of the engine at different times; the register file, not
       in reset, writes the data to address 0.
     - high
     - Each synchronizer has three plain stages after its asynchronously
       cleared ones, so assertion is synchronous too, and timed.
     - Sign-off crossings (the raw reset reaches only synchronizers);
       ``axi_reset`` reads every setting back after a reset in mid-write.
   * - S2
     - A core reset alone while a readback is pending leaves the AXI engine
       waiting for a reply that never comes.
     - high
     - The engine raises no ``READY`` that the core reset could meet before
       the handshake, so the register file acts on every access taken and
       answers it before it takes the reset (specification, section
       Resets).
     - ``core_reset`` with a readback pending; the reset testbench's
       core reset runs, ``core_pulse`` with pulses that span no ``clk``
       edge.
   * - S3
     - A readback abandoned while the enable is low completes later and is
       returned as the data of the next readback.
     - medium
     - The completion carries its lane and FIR number and is accepted only
       for the pending request.
     - ``readback``.
   * - S4
     - ``clk`` to ``aclk`` paths are signed off with no allowance for skew
       between the two clock pins; 30 ps of skew breaks hold by 20 ps.
     - medium
     - The chip must deliver the pins within 30 ps; the constraints add 30
       ps to setup and hold uncertainty between the clocks.
     - Sign-off timing with those constraints at SS and FF; the integration
       notes ask chip sign-off to check the pin skew.

The first review found sound: sample memory accesses fit the free cycles at
every ``TAPS``, tap memory ports never see a read and a write of one word in
a cycle, the phase loop closes with 7 cycles to spare, ``sym_valid`` is
presented once per held symbol, and the outline, pin counts, port and scan
budgets.

Release 1.2
-----------

The plan's section on spare cells, decap and committed abstract views for
both levels was reviewed by reading, with the statement of work and the
released project, before the work began. Findings E1 to E5 and the test
or run that covers each:

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Spare flip-flops with a tied clock are unclocked register pins to
       the timer, about 190 a level, and the constrained check fails on
       them only after routing.
     - high
     - The review's fix put each cluster's flip-flops behind a spare clock
       gate on ``clk`` with its enable tied low and its test enable on
       ``scan_en``. Sign-off then found the flip-flops unclocked in both
       modes and the scan inputs after them unconstrained (run 013), so the
       spare flip-flops are sinks of the tree on ``clk``, and the gate
       stands beside them with its output open.
     - ``--early`` on a trial placement and the full constrained, clocks and
       slack checks on the first routed layout (failed, run 013); the
       whole sign-off in ``make signoff`` of both levels on the layouts with
       the flip-flops on ``clk``, constrained 19 of 19, clocks 16 of 16 and
       slack 42 of 42 on each (run 014).
   * - E2
     - Either kind of spare flip-flop breaks scan: plain ones break the rule
       that only synchronizer stages are plain, and scan ones with a tied
       clock stop the chain stage and stay off the chains.
     - high
     - Spares are scan flip-flops on ``clk`` (E1), stitched into the
       chains with D tied.
     - The floorplan check on the finished layouts (spare flip-flops on
       ``clk``, ``scan_en`` and the chains), ``make scan-sim`` with the chain
       lengths of the scan table (runs 013 and 014).
   * - E3
     - Decaps after the clock tree take the space that later hold and port
       repair needs, and the ECO stage locks every placed cell, so new
       cells land away from their endpoints. Global-route overflow does not
       see decaps.
     - medium
     - Decaps go in after the repair on global routes, before detailed
       routing, with free sites kept beside every flip-flop, clock gate and
       memory; the share is chosen from the ECO stage's displacement of new
       cells and its hold slack.
     - Run 013, section Decap share: the ECO stage's distance of new
       cells from their nets and its hold slack at no decap, half and all of
       the free area, and sign-off's slack with and without decap.
   * - E4
     - A metal-only fix cannot resize, swap threshold or add a hold cell,
       and with the lane paths' margins an all-LVT cluster with no hold
       cell 40 um away cannot close a fix on a lane path.
     - medium
     - Cluster pitch set from a fix's reach; half of each cluster's logic
       cells SLVT, counted in the 32% share; a hold buffer in every
       cluster.
     - The floorplan check's spare rules (grid, mix, ties, regions and
       reach, 18.7 and 16.9 um), the spare tables ``doc/spares_*.rst`` and
       the SLVT share with the spares counted (runs 013 and 014; 18.8 um on
       the finished layout of ``amberjack_meq``).
   * - E5
     - The hand-off netlist leaves out fillers and taps but not decaps,
       which have no Liberty model, so the chip's flat timing would meet an
       unlinked instance for every decap.
     - low
     - The views stage leaves out decaps as well.
     - ``make views-check`` on the layouts with decap (runs 013 and 014,
       within 0.9 and 1.2 ps), sign-off's rebuilt check on the committed
       views (run 014); the
       integration notes say what the netlist leaves out.

The same reading found sound: the structure check's rules for open spare
outputs, the tie cells' fanout, decap before routing, the rebuilt check's
tolerance, the outline, pins, goals and M7 bands, the static IR margin,
spare pins as constants in the workload's activity, and the tap rules. It
also found that the project's three SLVT counters counted different cells;
the share script and the floorplan check now count the same cells.

Release 1.3
-----------

The plan's section on the metal-only fix ``reset_outputs`` (the three
output valids held low in reset, on the base layers of release 1.2) was
reviewed by reading, with the statement of work, the sign-off command's
notes on ECOs and the released project, before the work began. Findings F1
to F5 and the test or run that covers each:

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The flow's ECO stage destroys the touched nets' wires and routes
       them again with the detailed router, which also moves neighbours and
       clock trunks on M4 to M7, so the held masks change and the frozen
       check fails; a plain detailed route also costs 17 to 19 minutes.
     - high
     - The fix is routed in a session of its own from the 1.2 DEF, with
       every other net held as special wiring, only the new connections
       routed on M2 to M4, and the wiring spliced into the DEF.
     - Sign-off's frozen check on the fixed layouts of both levels: 11 of
       11 items, masks V4 to M7 unchanged, 28 nets rerouted, equal to each
       patch table's 28 nets (run 016); the ECO stage's wall time (103 and
       115 s with the GDS); the whole sign-off (run 017).
   * - F2
     - The floorplan check requires every spare input on its tie net and
       every spare output open, so it fails on each spare that the fix
       uses; the own equivalence and four-state checks read ``rtl/``.
     - high
     - The floorplan check takes the level's patch table and accepts
       exactly its pins; the ECO's own checks read the patched copy.
     - ``make final-floorplan`` with the patch table on both fixed layouts,
       and ``tests/cases/floorplan/patch_table.py``, in which a copy with one
       more spare input untied fails; ``make eco-checks`` on both levels
       (equivalence and four-state runs of the patched copy, run 016).
   * - F3
     - Gating the valids inside the output stage or the AXI engine moves
       the symbol counter and the engine's response slot onto the gated
       signals, so ``equiv`` and ``rtl`` fail, and an AXI reset with a
       response pending could accept a new access.
     - medium
     - Only the port copies are gated; every internal reader keeps the
       ungated signal.
     - Sign-off's equiv and rtl checks on the fixed layouts of both levels
       (run 016); the testbench run that resets the AXI domain with a write
       and a read response pending, the ready inputs low and a write
       offered, in which no access is accepted.
   * - F4
     - The sign-off timer does not time through clear arcs, so the bound
       from a reset input to an output appears in no report.
     - medium
     - ``scripts/reset_paths.tcl`` measures the three paths through the
       clear arcs at SS and FF against the specification's 1.0 ns; the
       integration notes tell the receiver to be in reset or to synchronize
       the valids.
     - ``make reset-paths`` on both fixed layouts (run 016), which fails
       with a missing path on the 1.2 layouts.
   * - F5
     - With ``released[1]`` alone as the gate, a reset that spans no clock
       edge lets an unreset output register through for one cycle after the
       release.
     - medium
     - The gate is ``released[1] & ~reset``, made by a spare NOR2 beside
       each synchronizer.
     - The testbench runs with the clocks started after the release and
       with reset pulses shorter than a period, which fail on the 1.2 RTL
       and on a copy of the patched RTL without the ``~reset`` term; the
       sign-off's gate-level runs of both netlists (run 017).

The same reading found sound: the synchronizer's release for a reset that
spans a clock edge, a byte-equal rebuild of the 1.2 DEF, the crossings
check with a second stage that also drives a gate of its own domain, an ECO
configuration that includes the locked limits, setup of the new
``sym_valid`` path at SS with SLVT spare buffers, hold of the new paths at
FF, spare clusters near the ``sym_valid`` port buffer and near the AXI pins,
and clears applied from power-on in gate-level runs.

Release 1.4
-----------

The plan's section on power recovery in an all-layer revision (the metal
fix of release 1.3 folded into the RTL, the testbench locked, the workload's
power brought to 92% of release 1.3's) was reviewed by reading, with the
statement of work and the whole plan, before the work began. Findings K1 to
K5 and the test or run that covers each:

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The power goal sits in each level's configuration, so a revision
       that misses it after three attempts has no signed-off layout, and
       after the fold main can no longer build the fixed layout of release
       1.3 to release instead.
     - high
     - A missed goal stays in ``signoff/pending`` with its best figure and
       cause; release 1.4 goes on from the best routed database that meets
       every locked limit, and the README says that release 1.3 stays the
       signed-off release of record.
     - The release run's verdict and the README's status and open items;
       the rebuild of release 1.3 from its own commit (run 018).
   * - K2
     - Steps judged by the flow's own power report disagree with
       ``power_mw``: the kit's memory views carry internal power that
       sign-off replaces by the specified 2.5 and 1.0 mW, a placed database
       has no clock tree, and a report at SS gives less dynamic and far more
       leakage power than TT.
     - medium
     - Every step is kept or dropped on a routed database by ``signoff run
       --only power`` in its own output folder; decap stays as release 1.2
       set it.
     - The before-and-after table of ``power_mw``, its split and the units
       for each step (run 019).
   * - K3
     - With the testbench locked first, applying the testbench patch again
       in the fold fails, and a sign-off of an older release's commit
       beside the new lock fails its lock item.
     - medium
     - The fold takes ``tb/`` from the lock and applies the RTL patch
       alone; release 1.3 is rebuilt once from its commit after the lock.
     - The rebuild's DEF digests, equal to run 017's, and the lock item of
       the old commit's sign-off (run 018).
   * - K4
     - A slack-driven downsizing or threshold pass sees unbounded slack on
       the spare cells and would take the SLVT half that a metal fix needs;
       taking the spare flip-flops off the clock stops the scan chains.
     - medium
     - Spare cells, their gates and clock connections are left out of
       every step: the sizing recovery that was tried, and dropped, passed
       over every ``spare_*`` cell and every cell that drives a clock net,
       and the clock tree change keeps the spares clocked as release 1.2
       did.
     - The floorplan check of the spare mix, ties and reach and the scan
       shift through every chain, both passing on the layouts of run 019;
       sign-off's constrained check at the release run of 1.4, not yet
       made.
   * - K5
     - With a locked pending row ``*``, a step that breaks bit-exactness
       (a new gate on a register without its reset term) could be listed
       and land.
     - medium
     - A step lands only when every run of the locked bench passes on the
       RTL and both netlists of each level; each new gate's enable holds
       the reset and clear terms of its register.
     - CI's bench on the RTL at every landing, the sign-off's gate-level
       runs of both netlists, and the lockstep comparison of the old and
       new RTL (run 019).

The review's own arithmetic agrees with the plan's target: the 7.0 mW to
be saved on ``amberjack_meq`` is 12.4% of the 56.3 mW outside the memories
and 15% of the 45.5 mW in registers and logic, with the lanes busy in every
cycle.
