Run 018: fold of release 1.3 and the power baseline of release 1.4
====================================================================

Release 1.4 is an all-layer revision that folds the metal fix
``reset_outputs`` of release 1.3 into the RTL and recovers power. The
testbench of release 1.3 (the testbench of release 1.2 with the
``reset_outputs`` cases) and the vectors of both levels are locked, and the
lock's pending list of the testbench is one row ``*``. Commit baab47f takes
``tb/`` from the lock, applies the RTL patch of release 1.3 to ``rtl/`` and
gives both design files the run list of release 1.3 (``events`` with
``+start=clockless``). The ECO configurations, ``eco/reset_outputs/`` and
the fixed views left main, and the floorplan check and the spare tables went
back to their plain rules (commits baab47f and 890e709). ``signoff run
--only lock,design`` passed on ``amberjack_meq`` at baab47f (lock 3 of 3,
design 14 of 14).

Release 1.3 rebuilt
-------------------

Release 1.3 cannot be rebuilt from ``rtl/`` of main any more, so it is
rebuilt from its own commit. A clean clone of 0e0e545 with an empty build
folder and HOME, beside the new lock, ran ``make macro-views`` and the
layouts of both levels side by side (``make side-by-side
LEVEL_TARGET=layout``, which in that commit is the 1.2 layout, the ECO and
the fixed views): exit 0 after 796 s and 854 s. The DEF digests equal those
of run 017's build:

.. list-table::
   :header-rows: 1

   * - DEF
     - SHA-256, this rebuild and run 017
   * - ``build/eco/reset_outputs/final/amberjack_meq.def``
     - ``75bc07e824c26b537fef68ba06bf5e8b7c406e60168ddb9c54ef89915b215692``
   * - ``build/amberjack_meq_t12/eco/reset_outputs/final/amberjack_meq_t12.def``
     - ``8ca3ec0a6796b4105a1d2529330fa8bc9f93aabd58347012f7af5d36dc1eff92``
   * - ``build/final/amberjack_meq.def`` (1.2 base)
     - ``eebcdac1ab376eeca19cbb6e25ca5257265dc8aa636a0614a2f5926c4f4e6ebc``
   * - ``build/amberjack_meq_t12/final/amberjack_meq_t12.def`` (1.2 base)
     - ``d756f83e9a1571d848f9b402c78a0c7b1d4fec4671493ed704a1d3fa79bf4e16``

Beside the new lock, the old commit's sign-off fails its lock item, since
its ``tb/amberjack_meq_tb.sv`` is the testbench without the reset cases::

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 57 locked files are missing or changed: tb/amberjack_meq_tb.sv

Only ``--only lock`` was run on the old commit. Its other items read the
same layouts, netlists and configurations as run 017, whose sign-off passed
them, so a whole run is expected to fail on the lock item alone; that whole
run was not made.

Baseline
--------

The folded RTL went through the unchanged flow of release 1.3 (main at
baab47f, both levels side by side, exit 0 after 1,008 s and 1,109 s). The
flow's timer read setup +15.6 ps at SS and hold +8.0 ps at FF on
``amberjack_meq``, +11.1 ps and +8.0 ps on ``amberjack_meq_t12``.
``signoff run --only power`` on each layout, each in its own output folder
(744 s and 867 s):

.. list-table::
   :header-rows: 1

   * - figure
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - ``power_mw``
     - 87.045
     - 101.214
   * - internal, switching, leakage
     - 32.282, 23.642, 2.122
     - 37.249, 27.537, 2.427
   * - macro, combinational, sequential, clock
     - 31.112, 27.053, 19.025, 9.855
     - 36.421, 32.164, 21.913, 10.717
   * - release 1.3 (run 017)
     - 87.445
     - 101.076
   * - goal of release 1.4
     - 80.4
     - 93.0

``make power-breakdown`` (``scripts/power_breakdown.py``) summed each run's
``power/instances.tsv`` by unit with no instance left unassigned, the units
adding up to ``power_mw``. The budget and the ranking it gave are in the
floorplan document, section Power. The script stops on an instance that
it cannot assign and on an instance that the table and the netlist do not
share; ``make power-breakdown-test`` runs one good and three failing cases
(``tests/cases/power/``).

The largest shares of ``amberjack_meq`` outside the memories (31.1 mW):
the ten lanes 41.3 mW, of which the update products and their logic take
11.4 mW, the filter products 7.4 mW and the pipeline registers clocked in
every cycle 12.5 mW; the clock network 9.9 mW, whose buffers draw 4.7 mW of
internal power; the sum tree 2.9 mW. 94.5% of the ``clk`` registers sit
behind a clock gate. The register groups clocked in every cycle that load
far less often add up to about 0.75 mW of clock pins (the port register of
``smp_data`` 0.29 mW, the lanes' init address copies 0.09 mW, the
scheduler's completion word 0.09 mW, the register file 0.30 mW), beside
0.30 mW of spare flip-flops, which stay clocked.
