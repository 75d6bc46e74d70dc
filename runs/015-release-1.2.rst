Run 015: release 1.2
====================

Release 1.2 is commit 31ae53c: both levels with spare cells, decap before
detailed routing and committed hand-off views (runs 013 and 014). The
commit was cloned into an empty folder beside the project, with an empty
build folder and an empty home. On that one build ``make signoff`` ran once
for both levels, followed by ``signoff run signoff/amberjack_meq.toml
--release`` and ``signoff run signoff/amberjack_meq_t12.toml --release``,
one after the other, with nothing else running on the machine.

``make signoff`` built both layouts side by side (966 and 1,023 s), then ran
each level's sign-off and own checks, and exited 0 after 7,705 s:

.. code-block:: text

   SIGNOFF PASS amberjack_meq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS amberjack_meq_t12: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - step
     - ``amberjack_meq``
     - ``amberjack_meq_t12``
   * - sign-off
     - exit 0 after 2,652 s
     - exit 0 after 3,338 s
   * - equiv, scan-sim, xcheck, vt-share
     - exit 0
     - exit 0
   * - route-check, clock-report, enable-report
     - exit 0
     - exit 0
   * - final-floorplan, views-check, hold-report, path-report
     - exit 0
     - exit 0
   * - the level's make signoff
     - exit 0 after 2,939 s
     - exit 0 after 3,734 s

Each sign-off passed its record check (16 of 16 figures within the bounds
of ``runs/signoff.csv``), its lock check (2 of 2) and its rebuilt check (3
of 3: the LEF and both Liberty models in ``views/`` equal those built). The
finished DEF of each level and its SS Liberty model are byte for byte those
of run 014 (sha256), and the figures equal run 014's: setup +15.7 ps at SS
and hold +6.4 ps at FF, 87,531 cells, 87.4 mW for ``amberjack_meq``; +14.1
ps and +6.9 ps, 97,121 cells, 101.1 mW for ``amberjack_meq_t12``.

``signoff run signoff/amberjack_meq.toml --release`` on the same build then
passed in 2,734 s, with the lock and record checks among the 30 and nothing
open (``signoff/pending`` is empty):

.. code-block:: text

   SIGNOFF PASS amberjack_meq: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/amberjack_meq_t12.toml --release`` followed on the same
build and passed in 2,548 s, with the lock and record checks among the 30
and nothing open:

.. code-block:: text

   SIGNOFF PASS amberjack_meq_t12: 30 passed; not applicable: frozen, antenna, levels, faults

The test command's CI run on a clean clone of commit 105c8b9, both levels
side by side, passed in 1,474 s.
