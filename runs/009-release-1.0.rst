Run 009: release 1.0
====================

Release 1.0 is commit ea368a0. It was cloned into an
empty folder, with an empty build folder and an empty home, and on that one
build ``make signoff`` ran once, followed by ``signoff run
signoff/amberjack_meq.toml --release``. Both passed, with nothing open:
``signoff/pending`` is empty.

.. code-block:: text

   layout           exit 0 after 464 s
   signoff          exit 0 after 2161 s
   equiv            exit 0 after 92 s
   scan-sim         exit 0 after 5 s
   xcheck           exit 0 after 3 s
   vt-share         exit 0 after 1 s
   route-check      exit 0 after 21 s
   clock-report     exit 0 after 51 s
   enable-report    exit 0 after 20 s
   final-floorplan  exit 0 after 16 s
   views-check      exit 0 after 8 s
   hold-report      exit 0 after 17 s
   path-report      exit 0 after 24 s
   make signoff     exit 0 after 2883 s

The sign-off run inside ``make signoff`` compared its figures with the
record of run 007 and found every one within its bound:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS amberjack_meq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run on the same build took 1,931 s:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_symbol=16 synth_cells=79224 die_area_um2=20533 core_area_um2=19289
            cell_area_um2=12280 wire_length_um=5.0867e+05 power_mw=86.918 period_ns=0.66665
            setup_slack_ns=0.009697 hold_slack_ns=0.006318 timed_endpoints=45492 exceptions=10
            excepted_endpoints=32 max_delays_ns=6.3333
   SIGNOFF PASS amberjack_meq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout, the figures and every own check came out as in run 007: the
flow is repeatable from committed files, and the README table holds for
the release. The machine had 15 cores, and nothing else ran beside the two
commands except a short early sign-off on another build during the first
minutes.

The test command of the README, run by ``.ci/run`` on a clean clone of
commit e0d0c1e (the release record) with an empty environment, passed in
858 s.
