Runs
====

One row per run that decided something. Timing is at the slow corner with
5% OCV and the specification's uncertainty. A record of each run stands
beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn-terms
     - 072124b
     - synthesis
     - -150 (estimate)
     - -43.8 (estimate)
     - not run
     - not run
     - not run
     - 36,469 with macros
     - ``01_first_synthesis.rst``
