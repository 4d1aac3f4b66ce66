Runs
====

Each row is one run of the flow or of a sign-off group, with the commit it
ran on. Slack figures are at the slow corner (1.08 V, 125 C) with 5% OCV and
the SDC's uncertainty, on estimated wires and ideal clocks unless the stage
says otherwise. Runs that decided something have a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - p0
     - before 4ac76c1
     - partition
     - detailed placement
     - -1.5 (first band split)
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - placement
   * - r1
     - 1613a57
     - partition
     - detailed placement
     - +0.548
     - 0
     - not run
     - not run
     - not run
     - 597,936 um2 cells, 393,398 um2 memories, 53.8%
     - sizing, placement
   * - r1
     - 1613a57
     - top
     - detailed placement
     - +0.769
     - 0
     - not run
     - not run
     - not run
     - 318,529 um2 cells
     - placement
