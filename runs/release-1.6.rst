Release 1.6 build
=================

Release 1.6 mends the configuration handshake in ``apb_regs`` a second
time. Since commit 42204f8 the handshake's core-reset branch kept
``update_pending`` whatever had set it, both an ``UPDATE`` and the
automatic copy. The core reset synchronizer leaves ``presetn`` at
"running", so in the first ``pclk`` cycle after ``presetn`` the automatic
copy set ``update_pending`` although ``rst_core_n`` was low, and the
branch then kept it for the whole core reset. ``STATUS`` read 0x05 and
every configuration write ended with ``apb_pslverr``; an automatic copy
raised before a core reset was kept the same way. A second fault sat
beside it: ``UPDATE`` was gated by ``update_pending``, while ``STATUS``
bit 0 and the write lock use ``copy_owed``, so an ``UPDATE`` in the first
cycle after ``presetn`` was taken although ``STATUS`` showed
``UPDATE_PENDING``.

Commit aaeb7be keeps through a core reset only a copy that an ``UPDATE``
requested (a new register, ``update_requested``), drops an automatic copy
when the core reset is seen, and gates ``UPDATE`` by ``copy_owed``. The
automatic copy is owed again once the core runs, unless the dirty flag
holds it back. Commit 3ea1e2a adds three bench cases, written from the
interface by someone other than the RTL's author: an ``UPDATE`` as
``presetn`` ends, configuration writes during a held core reset after
``presetn`` (run ``resets_core``), and a core reset before the copy owed
since ``presetn`` lands (run ``resets_both``). On the old handshake the
two runs fail with 12 and 5 errors, for instance:

::

  BENCH FAIL at 646543.7 ns: STATUS 00000005 in read 0 after presetn with rst_core_n held, expected 04 (configuration write in the first cycles after presetn)
  BENCH FAIL at 646663.7 ns: write of 014: pslverr 1, expected 0
  BENCH FAIL at 648763.7 ns: STATUS 00000030, expected only CONFIG_DIRTY of bits 4:0 (dirty configuration after the held core reset)
  BENCH FAIL at 472283.7 ns: STATUS 00000005, expected 00000004 (core reset before the copy owed since presetn)

With only the gate of ``UPDATE`` put back to ``update_pending``, the
``UPDATE`` case alone fails. On the mend the bench passes 16 of 16 items,
at the sort-window depth of 8 and, by a local change of the default that
is not committed, at 16, with seeds 21 to 24. ``signoff run --only
lock,design,bench,coverage,mutants`` passes (lines 100%, branches 99.7%,
mutants 30 of 30 and 17 of 20, the survivors 90, 103 and 106 as before);
the four-state check and ``make bist-faults`` pass; ``.ci/run`` on a
clean clone of f2ff174, with an empty HOME, exited 0.

.. image:: release-1.6.png

The picture is drawn from the final database (``IMAGE_DB=<6_final.odb>
IMAGE_PNG=runs/release-1.6.png xvfb-run -a openroad -no_splash -exit
scripts/layout_image.tcl``).

Builds
------

Two fresh clones with empty build folders ran side by side, 8 threads
each (16 threads on the machine's 15 cores for most of the flow):

- ``rel16``, cloned at aaeb7be (the mend alone), ran ``make gds`` from
  00:46 to 03:48. It was then fast-forwarded to 0b484bc (bench cases and
  documents; no flow input) and ran ``make signoff
  SIGNOFF_FLAGS=--record`` from 03:48. That run found no lock beside the
  clone and marked the lock check not applicable; ``signoff run --only
  lock`` on the same checkout, once the lock was reachable, passed.
- ``rel16b``, cloned at f2ff174 (mend, bench cases, interface and
  specification), ran ``make release`` from 00:59 to 04:48.

``5_route.odb``, ``5_6_eco.odb`` and ``6_final.odb`` of the two builds
are byte-identical (MD5 9b29ec3a3b20643fe81b838cba7feee7,
c302a3c5961be826918b79f88ed6b515 and 967c042383c21664fc2101405ee34658);
``5_1_grt.odb`` differs in its bytes between the clones, which was not
examined. Global routing ended with no overflow (23.2% of the resources
used, Metal2 43.9%), and detailed routing with no violation (49 min). The
clock-copy stage found no clock-tree driver over eight loads (``clock
copies: 0 driver copies``), so ``5_7_clock.odb`` equals ``6_final.odb``.

ECO rounds, as the flow logs them:

::

  round 1  ECO start: 155 slew and 1 capacitance violations; 8 clock leaf buffers
           ECO after repair, slow corner: setup 0.055 ns, hold 0.105 ns
           ECO after repair, fast corner: setup 1.646 ns, hold 0.051 ns
  round 2  ECO after repair, slow corner: setup 0.138 ns, hold 0.091 ns
  round 3  ECO after repair, slow corner: setup 0.051 ns, hold 0.090 ns
           ECO after repair, fast corner: setup 1.684 ns, hold 0.050 ns
  round 1 against its extraction: setup largest -438 ps, hold largest +83 ps (63 and 96 of 100 within 50 ps)
  round 2 against its extraction: setup largest -74 ps, hold largest +8 ps (92 and 100 of 100 within 50 ps)

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in ``rel16``:

::

  PASS  slack        39 of 39 items passed, 320 s
  PASS  electrical   19 of 19 items passed, 318 s
  PASS  lvs          10 of 10 items passed, 1192 s
  PASS  drc          3 of 3 items passed, 3074 s
  PASS  faults       9 of 9 items passed, 272 s
  SIGNOFF PASS pool_hmr: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

It wrote ``runs/signoff.csv`` (commit fc661e5). The rest of ``make
signoff`` passed: the memory-test power and IR (62.67 mW), all seven own
checks (stage spread 1.938 ns, ECO estimate within 8 ps setup and 4 ps
hold, L = 11, fanout 24, chains 842/842/843/842/843/842/843/256) and the
rtl check on the synthesized netlist (6 of 6). ``make check-placed`` on
the same build afterwards passed: utilization 53.1% at the floorplan,
54.3% with the tie cells.

Release run
-----------

The first ``make release`` in ``rel16b`` (f2ff174) compared its figures
with the ``runs/signoff.csv`` of release 1.5's layout, as the release
bars do, and failed there alone:

::

  pass  views: pool_hmr.gds pool_hmr.lef pool_hmr.v pool_hmr_clock_insertion.txt pool_hmr_fast.lib ...
  pass  view check
  FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 5886, recorded as 5890 (within 0.02)
  SIGNOFF FAIL pool_hmr (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
  own checks: all 7 passed
  release: FAIL

Every other check, own check, the rtl check on the synthesized netlist and
the three mutant proofs passed. The count of endpoints under exceptions
is a figure that must match exactly; the new RTL and synthesis give 5,886
(synthesis now gives 40,444 cells against 40,010). The clone was then
fast-forwarded to fc661e5, which changes ``runs/signoff.csv``, the
specification and the layout picture and no flow input, and ``make
release`` ran again: every flow stage was up to date by the content of its
inputs, and the views, their check, sign-off with ``--release``, the
memory-test power and IR, the own checks, the rtl check on the
synthesized netlist and the mutant proofs ran again.

The second run, from 04:49 to 05:30 (8 threads, alone on the machine but
for ``make check-placed`` in the other clone):

::

  pass  views: pool_hmr.gds pool_hmr.lef pool_hmr.v pool_hmr_clock_insertion.txt pool_hmr_fast.lib ...
  pass  view check                                    (models within 29 ps of flat timing)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 416 s
  PASS  slack        39 of 39 items passed, 498 s
  PASS  lvs          10 of 10 items passed, 940 s
  PASS  ir           2 of 2 items passed, 998 s
  PASS  rtl          6 of 6 items passed, 1052 s
  PASS  drc          3 of 3 items passed, 1071 s
  PASS  mutants      2 of 2 items passed, 1130 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       10 of 10 items passed, 365 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pool_hmr: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  power        4 of 4 items passed, 220 s     (memory test workload, signoff/pool_hmr_bist.toml)
  PASS  ir           2 of 2 items passed, 371 s
  pass  scan shift: 8 chains of 842/842/843/842/843/842/843/256 flops shift the pattern to scan_out, ...
  pass  latency: L = 11 (at most 15) at 128 A_DIN, 18 A_ADDR, 2 A_WEN, 2 A_MEN pins; ...
  pass  stage balance: spread 1.938 ns between stage 2 (9.693 ns) and stage 10 (7.755 ns), limit 2.08 ns
  pass  fanout: 6149 functional flops drive at most 24 sinks (limit 24), ...
  pass  layout: utilization, aspect, macros, halos, pins, supply grid, scan chains, clock gates and constraints ...
  pass  four state: control outputs known in reset and for 400 cycles after it
  pass  eco correlation: setup largest -8 ps, hold largest -4 ps over the 100 worst endpoints (limit 50 ps)
  own checks: all 7 passed
  PASS  rtl          6 of 6 items passed, 149 s        (sign-off's rtl check on the synthesized netlist)
  sort window mutant proof: PASS 0 40 (sby exit 0)
  column walker mutant proof: PASS 0 11 (sby exit 0)
  memory BIST mutant proof: PASS 0 10 (sby exit 0)
  release: pass

The bench's twelve runs took 22.7 s by the sum of their Verilator
walltimes (sign-off's own figure 22.74 s).

Figures
-------

=========================================== ======================= ======================= =====================
figure                                      release 1.6 build       release 1.5 record      release 1.4 build
=========================================== ======================= ======================= =====================
setup slack, func, slow                     +0.052 ns (0.05193)     +0.054 ns (0.05391)     +0.110 ns
hold slack, fast                            +0.050 ns (0.05029)     +0.050 ns (0.05042)     +0.050 ns
clock-pin slew, typical                     130.0 ps                not recorded here       121.7 ps
port skew, clk_core, slow                   0.405 ns                not recorded here       0.418 ns
power, sustained workload                   45.81 mW                45.77 mW                46.17 mW
power while the memory test runs            62.67 mW                62.24 mW                62.91 mW
static IR drop, sustained, worst rail       0.119% (VSS)            0.084%                  0.107%
static IR drop, memory test, VSS / VDD      0.122% / 0.112%         not recorded here       0.108% / 0.079%
standard cell area                          837,462 um2, 61.45%     830,398 um2             830,191 um2
wire length                                 2,769,904 um            2,811,140 um            2,788,390 um
cells after synthesis                       40,444                  40,010                  40,499
interpolation stage spread                  1.938 ns                1.917 ns                1.636 ns
ECO estimate against sign-off, last round   -8 ps / -4 ps           -24 ps / +4 ps          -9 ps / -3 ps
hand-off views, model against flat timing   within 29 ps            not written             within 24 ps
scan chains                                 842 or 843, 256         841 or 842, 255         841 or 842, 255
=========================================== ======================= ======================= =====================

Setup stays at the flow's margin of 0.05 ns, to which the ECO rounds
repair. One more ``pclk`` register (``update_requested``) lengthens the
``pclk`` chain to 256 flops. The static IR drop rose from 0.084% to
0.119%, far inside the 3% limit; the worst point is a wire of the supply
grid at (443.0, 888.6) um in both runs, and its cause was not examined.

Views and sizes (``build/views`` of the release build):

================================ ============
file                             bytes
================================ ============
pool_hmr.gds                     55,715,580
pool_hmr.lef                     67,214
pool_hmr.v                       6,132,136
pool_hmr_pg.v                    12,638,864
pool_hmr_slow.lib                263,104
pool_hmr_fast.lib                263,102
pool_hmr_slow.spef               45,756,955
pool_hmr_fast.spef               45,756,955
pool_hmr_func_slow.sdc           5,211
pool_hmr_func_fast.sdc           5,209
pool_hmr_shift_slow.sdc          5,207
pool_hmr_shift_fast.sdc          5,206
pool_hmr_clock_insertion.txt     930
================================ ============

What was not run or not met
---------------------------

- Metal fill and the kit's density rules, as in every release.
- The first two ECO rounds against the extraction of their results,
  figures and no gate: -438 ps and -74 ps at the worst of the 100 worst
  setup endpoints (the release log prints them as FAIL lines, which the
  flow ignores by design).
- The bench at depth 16 runs only by a local change of the default; sign-off
  runs it at depth 8.
- The record run's sign-off did not compare the lock (no lock beside that
  clone); the release run's did.
