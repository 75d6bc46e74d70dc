Runs
====

Each row is one flow run that decided something. Slack is at the slow
corner (SS) for setup and the fast corner (FF) for hold, in ps. Area is the
standard-cell area in um2. Records of the runs are in the files beside this
one.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - TAPS
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - cells
   * - 001
     - 1810fad
     - 12
     - placement
     - +7.5
     - 0
     - not run
     - not run
     - not run
     - 14,821
     - 91,366
   * - 002
     - c465252
     - 10
     - placement
     - +20.9
     - 0
     - not run
     - not run
     - not run
     - 13,312
     - 82,519
   * - 003
     - 427f814
     - 10
     - whole sign-off
     - +9.5
     - 0
     - +6.6
     - 0
     - 0
     - 12,614
     - 91,287
   * - 004
     - 9aa8b9a
     - 10
     - whole sign-off
     - +9.5
     - 0
     - +6.6
     - 0
     - 0
     - 12,614
     - 91,287

   * - 006
     - dc7629f
     - 10
     - routed, slack and electrical checks
     - +9.7
     - 0
     - +6.3
     - 0
     - 0
     - 12,259
     - 85,978
   * - 007
     - dc7629f
     - 10
     - ``make signoff`` from a clean checkout
     - +9.7
     - 0
     - +6.3
     - 0
     - 0
     - 12,280
     - 85,978
   * - 009
     - ea368a0
     - 10
     - release 1.0: ``make signoff`` and ``--release`` from a clean checkout
     - +9.7
     - 0
     - +6.3
     - 0
     - 0
     - 12,280
     - 85,978
   * - 010
     - 7cc38a4
     - 12
     - placement of ``amberjack_meq_t12``
     - +15.5
     - 0
     - not run
     - not run
     - not run
     - 14,870
     - 91,973
   * - 011
     - f07062f
     - 12
     - ``amberjack_meq_t12``: whole sign-off and own checks
     - +13.3
     - 0
     - +6.4
     - 0
     - 0
     - 13,665
     - 95,416
   * - 012
     - bd52687
     - 10 and 12
     - release 1.1: ``make signoff`` of both levels and ``--release`` of
       ``amberjack_meq_t12`` from a clean checkout
     - +9.7, +13.3
     - 0
     - +6.3, +6.4
     - 0
     - 0
     - 12,280, 13,665
     - 85,978, 95,416
   * - 013
     - 249e1b2
     - 10 and 12
     - layouts with spares and decap: ``make signoff`` of both levels, clock
       check failed on both
     - +15.5, +11.5
     - 0
     - +6.9, +5.4
     - not read
     - 0
     - 12,445, 13,918
     - 87,580, 96,994
   * - 013
     - b10e104
     - 10 and 12
     - spare flip-flops left to the tree builder: layouts, route, floorplan
       and equivalence checks, sign-off slack and electrical
     - +15.7, +14.1
     - 0
     - +6.4, +6.9
     - not read
     - not run
     - not run
     - not run
   * - 014
     - b10e104
     - 10 and 12
     - release 1.2 layouts: ``make signoff RECORD=1`` of both levels at
       3f18160, SIGNOFF PASS on both, every own check passing
     - +15.7, +14.1
     - 0
     - +6.4, +6.9
     - 14, 3
     - 0
     - 12,518, 13,912
     - 87,531, 97,121
   * - 015
     - 31ae53c
     - 10 and 12
     - release 1.2: ``make signoff`` of both levels and ``--release`` of each
       from a clean checkout
     - +15.7, +14.1
     - 0
     - +6.4, +6.9
     - 14, 3
     - 0
     - 12,518, 13,912
     - 87,531, 97,121
   * - 016
     - b78ba99
     - 10 and 12
     - ECO ``reset_outputs`` on the 1.2 layouts: built, trials of frozen,
       equiv, rtl, structure, crossings, slack, electrical, own checks
     - +15.7, not read
     - 0
     - +6.3, not read
     - not run
     - 0 (check_drc)
     - 12,518, 13,912
     - 87,531, 97,121
   * - 017
     - b78ba99
     - 10 and 12
     - release 1.3: ``make signoff RECORD=1`` of both ECO configurations from
       a clean checkout, SIGNOFF PASS on both, every own check passing;
       ``--release`` of each at 0e0e545
     - +15.7, +14.1
     - 0
     - +6.3, +6.9
     - 14, 3 (base layers)
     - 0
     - 12,518, 13,912
     - 87,531, 97,121
   * - 018
     - baab47f
     - 10 and 12
     - release 1.4 baseline: the folded RTL through the flow of release
       1.3, ``--only power``; release 1.3 rebuilt from 0e0e545 with equal
       DEF digests
     - +15.6, +11.1 (flow)
     - 0
     - +8.0, +8.0 (flow)
     - not read
     - not run
     - not read
     - 84,084, 96,754 (flow)
   * - 019
     - 6e92ca8
     - 10 and 12
     - release 1.4 power steps on ``amberjack_meq`` (clock tree root cell
       kept, synthesis priced by activity and sizing recovery dropped), the
       clock gates of rarely loaded registers, then both levels of main:
       ``--only power,slack``
     - +11.0, +7.0
     - 0
     - +7.8, +8.3
     - not read
     - not run
     - not read
     - 88,313, 95,705 (flow)
   * - 020
     - ffaceb7
     - 10 and 12
     - the AXI port's reset fix, both levels laid out again with the ECO
       stage evening ``aclk`` against ``clk``: whole sign-off, OPEN and
       FAIL (mutants 25 of 30 on the derivative)
     - +19.5, +9.9
     - 0
     - +8.5, +7.2
     - 0
     - 0
     - 12,182, 14,067
     - 85,744, 99,927
   * - 021
     - 90a8daa
     - 10 and 12
     - the register file's fix for a core reset pulse that spans no
       ``clk`` edge, both levels laid out again with the layout steps
       priced by the workload's activity: whole sign-off, OPEN and FAIL
       (the derivative's met setup goal still in ``signoff/pending``)
     - +19.5, +19.9
     - 0
     - +7.7, +8.3
     - 0
     - 0
     - 12,295, 13,942
     - 88,120, 97,916
   * - 022
     - faeb5c4
     - 10 and 12
     - the ECO stage's last hold repair aiming at 12 ps: whole sign-off,
       OPEN and OPEN
     - +19.6, +19.9
     - 0
     - +9.7, +9.8
     - 0
     - 0
     - 12,326, 13,984
     - 88,648, 98,620

Overflow is the global router's count of gcell edges over their full
capacity after repair, and DRC is the router's and the sign-off deck's
count. Run 005 holds the project's own checks on the layout of run 004,
run 006 the hold repair that led to the layout of run 007, run 007 the
whole sign-off and every own check from one clean-checkout ``make
signoff``, run 008 the hand-off views, run 009 the release of 1.0, run 010 the trial
placement of the derivative ``amberjack_meq_t12`` at ``TAPS = 12``, run
011 its sign-off, run 012 the release of 1.1, run 013 the spare cells,
decap and committed views of release 1.2, run 014 the whole sign-off of
those layouts, run 015 the release of 1.2, run 016 the metal-only fix ``reset_outputs``
of release 1.3 with its trials, run 017 the release of 1.3, run 018 the fold
and power baseline of release 1.4, run 019 its power steps, run 020 the
AXI port's reset fix with both levels laid out again, run 021 its
completion for core reset pulses that span no ``clk`` edge and run 022 the
ECO stage's hold aim. Cell area in run 006 is the
flow's count, without taps; the other rows give sign-off's.

RTL freeze
----------

The RTL was frozen at commit 2a1e9c9, the last RTL change (``TAPS`` set to
10). The runs since then changed no RTL file; the derivative added only its
wrapper, ``rtl/derivatives/amberjack_meq_t12.sv``, which sets ``TAPS = 12``
on the frozen block. A later RTL change needs a reason from a report, a
review or a failing test. Release 1.3 changed no file of ``rtl/`` either:
its RTL change, the port valids held low in reset (reason: the power-up
fault of run 014 and the AMBA AXI protocol's rule for valids in reset), was
the patch ``eco/reset_outputs/rtl.patch``, applied to a copy in the build
folder. Release 1.4 applies that patch to ``rtl/`` (commit baab47f) and adds
clock gates for register groups that load rarely (commit 4284515, reason:
the power breakdown of run 018). Commit 7c887cf changes the reset
synchronizers, the register file and the top so that no ``READY`` of the
AXI port completes a handshake at an ``aclk`` edge at which the logic behind
it is in reset (reason: an ``aresetn`` pulse that spans no rising ``aclk``
edge left a transfer unanswered, and transfers were taken after the
synchronized core reset asserted; the reset testbench fails on the earlier
RTL, run 020). Commit 9143cd8 holds the engine also while the synchronized core
reset is high (reason: after an ``rst_n`` pulse that spans no rising
``clk`` edge the port took a transfer during init; the reset testbench's
``core_pulse`` fails on the earlier RTL, run 021).
