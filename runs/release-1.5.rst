Release 1.5 layout
==================

Release 1.5 mends the configuration handshake in ``apb_regs``. An
``UPDATE`` written while the APB side saw the core in reset cleared the
dirty flag but set no pending copy, because the handshake's core-reset
branch took priority over the ``UPDATE`` strobe and also cleared a copy
requested before the reset. A configuration write before the reset's end
was then accepted, set the dirty flag, and held back the automatic copy,
so no line started until another ``UPDATE``. The branch now keeps the
pending copy and sets it on such an ``UPDATE``; only the request level to
the core drops, and it rises again once the core runs (commit 42204f8).
The new case in bench run ``resets_core`` (9b59b4a) fails on the old RTL
with nine errors and passes on the new:

::

  BENCH FAIL at 560123.7 ns: STATUS bit 0 is 0, expected 1 (UPDATE in core reset is owed), STATUS 00000004
  BENCH FAIL at 560303.7 ns: write of 034: pslverr 0, expected 1
  BENCH FAIL at 620643.7 ns: STATUS 00000028 never reached 00000010 under mask 00000011 (copy once the core leaves reset)

On the new RTL: bench 12 of 12 runs, coverage and mutants pass
(``signoff run --only lock,design,bench,coverage,mutants``, survivors 90,
103 and 106 as before, proved equivalent by ``make formal``); the
four-state check and ``make bist-faults`` pass.

Every flow stage reruns on the new RTL. Two fresh clones of d05a526 with
empty build folders (``rec`` and ``rel``) ran ``make gds`` side by side, 8
threads each, from 18:40 to 21:26; their databases are byte-identical at
every stage compared (``5_1_grt.odb``, ``5_route.odb`` MD5
b12a40b6e56a7a90034af4aa92cb69fd, ``6_final.odb`` MD5
9f864ccc7e5f05f7750aa6cc0bb19a80). Global routing ended with worst slack
+0.12 ns setup and +0.05 ns hold on the flow's constraints, and detailed
routing with no violation.

First record run
----------------

.. image:: release-1.5-first.png

The picture is drawn from this run's final database with
``scripts/layout_image.tcl``.

``make signoff SIGNOFF_FLAGS=--record`` in ``rec`` on 9b59b4a (the same
flow inputs, with the bench case added):

::

  FAIL  electrical   13 of 19 items passed, 267 s
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_out.output_clock/X 16 (at most 8)
  PASS  slack        39 of 39 items passed, 269 s
  PASS  lvs          10 of 10 items passed, 1004 s
  PASS  rtl          6 of 6 items passed, 1005 s
  PASS  mutants      2 of 2 items passed, 1115 s

Every check that finished passed but electrical, whose six fanout items
(function and shift, three corners) name the same pin. Worst slack: setup
+0.054 ns (func, slow), hold +0.050 ns (fast). The run was stopped during
DRC once the cause was known, so DRC, the memory-test power and IR, the
own checks and the record were not reached.

Cause: the gated clock ``u_out.output_clock`` has 64 sinks within 65 x
189 um. The tree builder's H-tree split them over four levels with
segments of one or two 18 um units, while buffers go in only every 100 um
("Distance between buffers: 2 units"), so levels 1 to 3 got none and the
root drives all 16 leaf buffers ("Path depth 2 - 2"). The ECO leaves
clock nets to the tree, so nothing repaired it. Release 1.4's layout
passed the same check; its tree for this net was not examined.

Fixes tried
-----------

============================== ======================================= ==========================
ECO change (commit)            what it does                            result
============================== ======================================= ==========================
buffer level (5a71c2f)         groups of at most eight loads behind    round 1: 197 hold
                               new buffers of the driver's cell        endpoints (worst -0.083
                                                                       ns), then GRT-0232
                                                                       (congestion too high) in
                                                                       both clones
driver copies (21a71c4)        copies of the driver on its input net   round 1 stops at the next
                               take the further groups; depth kept     ``insert_buffer`` with
                                                                       EST-0104 (inconsistent
                                                                       parasitics state)
copies, parasitics again       as above, then the round's estimate     the extraction, read again
(394397c)                      and extraction are read again           after repair had rewired
                                                                       nets, no longer matched
                                                                       them (STA-1651); the
                                                                       router's update for the
                                                                       estimate stopped with
                                                                       GRT-0232, then EST-0104
copies first (a46ea29)         copies made before any parasitics are   EST-0005: the two clock
                               read; the touched clock nets lose       nets have no global route
                               their wires and non-default rule        for the estimate
routed first (be03388)         as above, the session closed and        the clock nets route
                               opened again to route them              globally, then RSZ-0074 on
                                                                       another net's guides at
                                                                       the estimate
stage of its own (2363c07)     ECO rounds as at 9b59b4a; a stage after see below
                               them copies the driver, legalises the
                               copy alone, routes and repairs no
                               timing (``flow/clock_copies.tcl``)
============================== ======================================= ==========================

The buffer level moved the 64 output registers' clocks one buffer later.
On the first run's ``5_6_eco.odb`` the copy leaves the root and its copy
driving eight leaf buffers each, and the clock gate driving the two
buffers and its dummy load. The copies are made in the database
directly, which the estimator does not follow; a standalone session on
the first run's ``5_5_eco.odb`` showed the EST-0104 stop without the new
estimate and none with it.

Clock copies stage
------------------

The stage ran in ``rec`` on 2363c07 from 22:54 to 23:05 (8 threads). The
ECO rounds were not run again: with ``flow/eco.tcl`` back at its content
of the first run, the ECO stage's digest is the one that built the first
run's round databases, and ``5_6_eco.odb`` is byte-identical in both
clones (MD5 9f864ccc7e5f05f7750aa6cc0bb19a80). Since the failed attempts
had rewritten the stage's stamp, the round databases' dates were set
after it by hand, so that make took them as built. A build from an empty
folder of 2363c07 was not run.

::

  clock copies: 1 driver copies
  Total cells:                       1
  Diamond Move Success:              1 (100.00%)
  [INFO DRT-0199]   Number of violations = 0.

One copy of ``clkbuf_0_u_out.output_clock`` went in; the incremental
global routing of the three touched nets passed, and detailed routing
ended with no violation after four passes (6 min 20 s). ``6_final.odb``
MD5 a6b8b7d122a17ce8dfc9e10d05daab5a.

.. image:: release-1.5.png

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in ``rec`` on 2363c07, 8 threads,
23:11 to 00:16, the sign-off command itself to 00:04 (no flow stage ran
again). Every step passed and make exited 0:

::

  PASS  electrical   19 of 19 items passed, 273 s
  PASS  slack        39 of 39 items passed, 276 s
  PASS  lvs          10 of 10 items passed, 1046 s
  PASS  rtl          6 of 6 items passed, 1074 s
  PASS  drc          3 of 3 items passed, 2821 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       9 of 9 items passed, 272 s
  SIGNOFF PASS pool_hmr: 30 passed; not applicable: frozen, rebuilt, levels, record

It wrote ``runs/signoff.csv``.

=============================== ====================== ======================
figure                          release 1.5 record     release 1.4 release
=============================== ====================== ======================
setup slack, func, slow         +0.054 ns (0.05391)    +0.110 ns
hold slack, fast                +0.050 ns (0.05042)    +0.050 ns
power, sustained workload       45.77 mW               46.17 mW
static IR drop                  0.084%                 0.107%
standard cell area              830,398 um2            830,191 um2
wire length                     2,811,140 um           2,788,390 um
cells after synthesis           40,010                 40,499
=============================== ====================== ======================

Setup fell from +0.110 to +0.054 ns on a new placement and routing; the
ECO rounds repair to the flow's margin of 0.05 ns, so this is within the
flow's aim. The rest of ``make signoff``:

::

  PASS  power        4 of 4 items passed, 238 s     (memory test workload, signoff/pool_hmr_bist.toml)
  PASS  ir           2 of 2 items passed, 391 s
  figures: power_mw=62.236
  pass  scan shift: 8 chains of 841/842/842/842/842/842/842/255 flops shift the pattern to scan_out, ...
  pass  latency: L = 11 (at most 15) at 128 A_DIN, 18 A_ADDR, 2 A_WEN, 2 A_MEN pins; ...
  pass  stage balance: spread 1.917 ns between stage 6 (9.727 ns) and stage 7 (7.810 ns), limit 2.08 ns
  pass  fanout: 6144 functional flops drive at most 24 sinks (limit 24), ...
  pass  layout: utilization, aspect, macros, halos, pins, supply grid, scan chains, clock gates and constraints ...
  pass  four state: control outputs known in reset and for 400 cycles after it
  pass  eco correlation: setup largest -24 ps, hold largest +4 ps over the 100 worst endpoints (limit 50 ps)
  own checks: all 7 passed
  PASS  rtl          6 of 6 items passed, 135 s        (sign-off's rtl check on the synthesized netlist)

The ECO correlation compares the last ECO round's estimate with sign-off's
timing of the final layout, which the clock-copy stage changed after that
round; it still lies within 24 ps. The stage spread rose from 1.636 ns
(release 1.4) to 1.917 ns, within the limit of 2.08 ns.

What was not run
----------------

- No ``make release`` of release 1.5: the flow from an empty folder in one
  make, the hand-off views and their check, and sign-off with
  ``--release`` (the view check's planted fault, nothing pending) did not
  run. The record run ran the other nine planted faults (9 of 9). A build from an
  empty folder of 2363c07 should give the same layout, since every stage
  up to the ECO rounds was byte-identical in two clones and the rounds'
  inputs are those of that run, but this was not run.
- The second clone did not run the clock-copy stage, so the final
  database was built once.
- No release build of release 1.5 was made.
