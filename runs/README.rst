Runs
====

One row a run that decided something; the record beside it gives the
reports' lines, the diagnosis and the fix. Slack is at the slow corner in
mode ``func``; "placed" figures use estimated wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``synthesis-depth.rst``
     - 84eb2f7, 325fbdd
     - synthesis at W = 8, 12, 16
     -
     -
     -
     -
     -
     - 535,279 / 616,364 / 695,826 cells, plus 900,614 SRAM
   * - ``placement-1.rst``
     - d0c93cd
     - global placement, cloning, scan (W = 12)
     - +0.218
     - 0
     - -0.62 (no hold repair yet)
     - not routed
     - not run
     - core 2,959,658
   * - ``bench-1.rst``
     - 6ab9608
     - RTL bench, mutants, coverage
     -
     -
     -
     -
     -
     -
