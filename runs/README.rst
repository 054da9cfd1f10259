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
   * - ``placement-2.rst``
     - 7c19a8c
     - global placement, cloning, scan (W = 8), clean CI run
     - -0.315
     - -8.20
     - -0.63 (no hold repair yet)
     - not routed
     - not run
     - core 2,796,716; cells 528,936
   * - ``fanout-2.rst``
     - 7cd7efd
     - global placement, cloning through inverters
     - -0.315
     - -8.20
     - -0.63
     - not routed
     - not run
     - as above
   * - ``route-1.rst``
     - d8f5a8b (fanout script before 7cd7efd)
     - routed, ECO, GDS; sign-off timing, layout and logic groups
     - -0.352 (sign-off), +0.096 (flow)
     - -5.13 (sign-off, 28 endpoints)
     - +0.021
     - none
     - router 0; KLayout DRC not run
     - cells 731,131 (no fill), die 2,869,850
   * - ``route-2.rst``
     - 8e4380f
     - routed, ECO, GDS, whole sign-off (FAIL) and own checks
     - -0.488 (sign-off), +0.040 (flow)
     - -12.92 (sign-off, 65 endpoints)
     - -0.119 (fast, 1 endpoint)
     - none
     - 0 (router and KLayout)
     - std cells 751,951, die 2,870,497
   * - ``rtl-clones.rst``
     - 8e4380f layout
     - rtl check on four netlists of the route-2 layout
     -
     -
     -
     -
     -
     -
   * - ``route-3.rst``
     - 37db0c6 (working tree), RTL eadf77a
     - routed, two ECO rounds on sign-off's parasitics, whole sign-off (FAIL) and own checks
     - +0.060 (sign-off)
     - 0
     - +0.034 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 787,685, die 2,902,862
   * - ``route-4.rst``
     - 2f9a4b5 (working tree; stages before the ECO from ``route-3.rst``)
     - ECO with fanout split and clock-leaf buffers, whole sign-off: SIGNOFF PASS, recorded
     - +0.046 (sign-off)
     - 0
     - +0.035 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 787,861, die 2,902,862
   * - ``clean-checkout.rst``
     - 2f9a4b5, bec5233, 676a203
     - clean checkouts: two stopped in ECO round 1 (GRT-0703), one failed sign-off with 328 unrouted nets; placement repeats at bec5233
     - -1.229 at ECO start (bec5233)
     -
     - -0.065 (fast, ECO start)
     - none
     - 0 (router)
     -
   * - ``route-5.rst``
     - d0e995a (clean checkout, empty build folder)
     - one ``make signoff`` from synthesis to the verdict: SIGNOFF PASS, recorded
     - +0.087 (sign-off)
     - 0
     - +0.039 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 788,970, die 2,902,862
   * - ``mutant-proof.rst``
     - d53fc6b
     - SymbiYosys proof that the surviving sort-window mutant is equivalent
     -
     -
     -
     -
     -
     -
   * - ``eco-correlation.rst``
     - d0e995a database; f0725e5, 3585d09, ec884ed; release 1.0 build; 7bb6d1a, d245eba, 5106776; release 1.1 build; 1043157, c7c828c, a64133b
     - ECO rounds rerun on route-5's routed database, estimate against extraction and sign-off
     - round 1 +0.050 estimated, -0.080 extracted (was +0.060, -0.367)
     -
     - +0.048 (fast, round 2 start)
     - none
     -
     -
   * - ``release-1.0.rst``
     - ec884ed (fresh clone, empty build folder)
     - ``make release``: flow, views, view check, sign-off with ``--release``, own checks; SIGNOFF PASS, own check eco correlation missed
     - +0.093 (sign-off)
     - 0
     - +0.035 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 789,455, die 2,902,862
   * - ``release-1.1.rst`` (record run)
     - d245eba (release 1.0 build, stages before the ECO reused by content digest)
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, ``runs/signoff.csv`` written; own check eco correlation missed
     - +0.083 (sign-off)
     - 0
     - +0.048 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 789,825, die 2,902,862
   * - ``release-1.1.rst``
     - 5106776 (fresh clone, empty build folder)
     - ``make release``: flow, views, view check, sign-off with ``--release``, own checks; SIGNOFF PASS, own check eco correlation missed
     - +0.083 (sign-off)
     - 0
     - +0.048 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 789,825, die 2,902,862
   * - ``release-1.2.rst`` (record run)
     - a64133b (release 1.1 build, stages before the ECO reused by content digest)
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, ``runs/signoff.csv`` written; own checks all pass
     - +0.083 (sign-off)
     - 0
     - +0.050 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 789,881, die 2,902,862
   * - ``release-1.2.rst``
     - 82bfee9 (fresh clone, empty build folder)
     - ``make release``: flow, views, view check, sign-off with ``--release``, own checks, mutant proof; SIGNOFF PASS, ``release: pass``
     - +0.083 (sign-off)
     - 0
     - +0.050 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 789,881, die 2,902,862
   * - ``bist-1.rst``
     - 9db6a83 (memory test, working tree)
     - global routing; stopped on overflow (merged pin registers)
     - +0.034 (clock tree, placed)
     - 0
     - +0.050 (clock tree, placed)
     - 424
     - not run
     - core 2,828,664, 53.0% at the floorplan
   * - ``bist-2.rst``
     - 443547a
     - global routing; stopped on overflow
     - +0.058 (clock tree, placed)
     - 0
     - +0.045 (clock tree, placed)
     - 48
     - not run
     - 53.2% at the floorplan
   * - ``bist-3.rst``
     - b157009, f065a69
     - global routing with anchors before placement; 98, then after the reserve changes 0 overflows
     - +0.072 (clock tree, placed)
     - 0
     - +0.039 (clock tree, placed)
     - 98 / 4 / 1 / 0
     - not run
     - 53.2% at the floorplan
   * - ``bist-4.rst``
     - f065a69
     - repair after global routing; stopped, clock roots detour round the SRAM strips
     - -1.048 before repair (global routes)
     - -277.8 before repair
     - -2.046 (fast, global routes)
     - 0
     - not run
     - 53.2% at the floorplan
   * - ``bist-5.rst``
     - c73e0fd, 1044df3
     - sign-off of the first routed layout with the memory test (resistance-aware global routing); SIGNOFF FAIL on electrical, rtl and the stage balance
     - +0.053 (sign-off)
     - 0
     - +0.049 (fast)
     - 0
     - 0 (router and KLayout)
     - std cells 829,522, die 2,902,862
   * - ``bist-6.rst``
     - 8850949
     - record run of release 1.3: ECO with buffers at SRAM pins and the stage budget; every sign-off check passes but rtl (tool row)
     - +0.110 (sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0 (router and KLayout)
     - std cells 830,191, die 2,902,862
   * - ``release-1.3.rst``
     - 8850949 (fresh clone, empty build folder; taken to 74c3619 before sign-off)
     - ``make release``: flow, views, view check, sign-off with ``--release``, own checks, mutant proofs; SIGNOFF FAIL on rtl alone (tool row), ``release: FAIL``
     - +0.110 (sign-off)
     - 0
     - +0.050 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 830,191, die 2,902,862
   * - ``rtl-final.rst``
     - 825dc3e, 84f14b6
     - sign-off's rtl check on release 1.3's databases of every flow stage and on route-2's; fix: functional mode holds the scan multiplexers, not the ``scan_en`` port; record run: SIGNOFF PASS
     - +0.110 (sign-off, record run)
     - 0
     - +0.050 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 830,191, die 2,902,862
   * - ``release-1.4.rst``
     - 84f14b6 (fresh clone, empty build folder)
     - ``make release``: flow, views, view check, sign-off with ``--release``, own checks, mutant proofs; SIGNOFF PASS (31 checks, rtl 6 of 6), ``release: pass``
     - +0.110 (sign-off)
     - 0
     - +0.050 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 830,191, die 2,902,862
   * - ``release-1.5.rst``
     - d05a526 (flow), 9b59b4a (record run)
     - flow on the mended RTL in two fresh clones, byte-identical; record run: SIGNOFF FAIL on electrical (one clock buffer drives 16), stopped during DRC
     - +0.054 (sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0 (router); KLayout not reached
     - not read
   * - ``release-1.5.rst``
     - 5a71c2f
     - ECO with a buffer level under over-fanout clock drivers: round 1 stops in global routing (GRT-0232)
     - -0.060 (ECO round 1 estimate, with the stage budget)
     -
     - -0.083 before hold repair
     - GRT-0232
     - not reached
     - not read
   * - ``release-1.5.rst``
     - 21a71c4
     - ECO with copies of over-fanout clock drivers: round 1 stops at the next insert_buffer (EST-0104)
     - -1.741 (ECO round 1 start, with the stage budget)
     -
     - -0.028 (round 1 start, fast)
     - not reached
     - not reached
     - not read
   * - ``release-1.5.rst``
     - 394397c
     - ECO with driver copies and the extraction read again: round 1 stops in the router's update (GRT-0232), then EST-0104
     - -1.741 (ECO round 1 start, with the stage budget)
     -
     - -0.028 (round 1 start, fast)
     - GRT-0232
     - not reached
     - not read
   * - ``release-1.5.rst``
     - a46ea29, be03388
     - ECO with driver copies made first: EST-0005, then with the clock nets routed first RSZ-0074
     -
     -
     -
     - not reached
     - not reached
     - not read
   * - ``release-1.5.rst``
     - 2363c07
     - clock-copy stage on the first run's ECO databases, record run: SIGNOFF PASS (30 checks)
     - +0.054 (sign-off)
     - 0
     - +0.050 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 830,398, die 2,902,862
   * - ``release-1.6.rst``
     - aaeb7be, 0b484bc
     - clean build to GDS, record run: SIGNOFF PASS (29 checks, lock not compared in that clone)
     - +0.052 (sign-off)
     - 0
     - +0.050 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 837,462, die 2,902,862
   * - ``release-1.6.rst``
     - f2ff174
     - clean build, make release: views and view check pass; SIGNOFF FAIL on record alone (release 1.5's figures)
     - +0.052 (sign-off)
     - 0
     - +0.050 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 837,462, die 2,902,862
   * - ``release-1.6.rst``
     - fc661e5
     - make release again on the same build, record of this layout: release pass, SIGNOFF PASS with --release (31 checks)
     - +0.052 (sign-off)
     - 0
     - +0.050 (fast)
     - none
     - 0 (router and KLayout)
     - std cells 837,462, die 2,902,862
