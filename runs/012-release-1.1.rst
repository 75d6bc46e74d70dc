Run 012: release 1.1
====================

Release 1.1 is commit bd52687: ``amberjack_meq`` as in release 1.0 and the
derivative ``amberjack_meq_t12`` beside it. The commit was cloned into an
empty folder beside the project, with an empty build folder and an empty
home. On that one build ``make signoff`` ran once for both levels, followed
by ``signoff run signoff/amberjack_meq_t12.toml --release``.

``make signoff`` built both layouts side by side (649 and 724 s), then ran
each level's sign-off and own checks, and took 6,261 s in all. Its exit
status was not 0, because the derivative's views check failed as in run 011.

.. code-block:: text

   SIGNOFF PASS amberjack_meq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS amberjack_meq_t12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - step
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - sign-off
     - exit 0 after 2,127 s
     - exit 0 after 2,828 s
   * - equiv, scan-sim, xcheck, vt-share
     - exit 0
     - exit 0
   * - route-check, clock-report, enable-report
     - exit 0
     - exit 0
   * - final-floorplan, hold-report, path-report
     - exit 0
     - exit 0
   * - views-check
     - exit 0
     - exit 2 (``s_axi_rready`` 3.6 ps over the 3.0 ps bound; LEF part passed)
   * - the level's make signoff
     - exit 0 after 2,407 s
     - exit 1 after 3,128 s

Both sign-off runs passed their record check (16 of 16 figures within
bounds of ``runs/signoff.csv``). The figures equal those of run 007 for
``amberjack_meq`` (setup +9.7 ps SS, hold +6.3 ps FF, 20,533 um2, 86.9 mW)
and of run 011 for ``amberjack_meq_t12`` (setup +13.3 ps SS, hold +6.4 ps
FF, 22,870 um2, 100.2 mW). The finished DEF, LEF and Liberty views of
``amberjack_meq`` are byte for byte those of release 1.0, and the
derivative's finished DEF and Liberty views those of run 011.

``signoff run signoff/amberjack_meq_t12.toml --release`` on the same build
then passed in 2,860 s, with the lock and record checks among the 29 and
nothing open (``signoff/pending`` is empty):

.. code-block:: text

   SIGNOFF PASS amberjack_meq_t12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0's own release run (run 009) stands for ``amberjack_meq``, whose
layout this release rebuilt unchanged.

The test command, ``.ci/run`` with an empty environment, passed on a clean
clone of commit f50e884 in 1,256 s, with both levels side by side.
