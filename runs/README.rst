Runs
====

Each row is one flow run at the slow corner (ss, 1.60 V, 100 C) unless the
stage says otherwise. Slack is in ns; hold is the worst hold slack at the fast
corner. Overflow is the global router's, DRC the detailed router's violation
count. A dash means the stage was not reached. The records beside this file
give the cause and the fix for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - stock
     - 9cae806
     - placement
     - -18.13
     - -7,608.6
     - n/a
     - -
     - -
     - 353,305
     - synthesis.rst
   * - noabc4
     - 9cae806
     - placement
     - +0.57
     - 0
     - +0.11
     - -
     - -
     - 447,000
     - synthesis.rst
   * - abc4
     - 9cae806
     - placement
     - -0.22
     - -1.26
     - +0.11
     - -
     - -
     - 360,548
     - synthesis.rst
   * - noabc2
     - 9cae806
     - placement
     - +0.70
     - 0
     - +0.11
     - -
     - -
     - 302,514
     - synthesis.rst
   * - abc2 (built)
     - e243445
     - placement
     - +0.33
     - 0
     - +0.11
     - -
     - -
     - 254,117
     - synthesis.rst
