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
