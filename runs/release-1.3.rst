Release 1.3 build
=================

Release 1.3 adds the at-speed memory test of the six SRAMs, reached through
APB. Its layout keeps release 1.2's outline, pins and grid. This build did
not pass: sign-off's rtl check fails on the final netlist, which stands as
a tool row in ``signoff/pending``, and with ``--release`` an open item fails.
Release 1.3 is therefore not signed off. Every other sign-off check and
every own check passes.

.. image:: bist-6.png

The picture is drawn from the record run's final database; this build's is
the same byte for byte.

Record run
----------

``bist-6.rst``: ``make signoff SIGNOFF_FLAGS=--record`` with 8 threads on
commit 8850949, 06:21 to 08:23, which wrote ``runs/signoff.csv`` (commit
3c1e416).

Release run
-----------

Commit 8850949, cloned fresh with an empty build folder, then ``make
release`` with 8 threads, from 06:21 to 09:09 (2 h 48 min; the record run, a CI run and sign-off runs shared the machine). The record run and this one
shared the machine, so the release started before the record had written its
figures. At 08:25, while the clone was in its third ECO round and before its
sign-off step, it was fast-forwarded to 74c3619, which adds the record's
``runs/signoff.csv``, ``signoff/pending`` and documents and changes no input
of any flow stage (every stage digest names the same files with the same
content). So the release's record check compares with its own record run.
The routed database and the ECO rounds' databases equal those of the record
run byte for byte (MD5 of ``5_6_eco.odb`` and ``6_final.odb``
7a8b022cf190bd4da74666a998f1b179, of ``5_route.odb``
9696c0a2ffffd2471ea5ee0d4f484527).

::

  pass  views: pool_hmr.gds pool_hmr.lef pool_hmr.v pool_hmr_clock_insertion.txt pool_hmr_fast.lib ...
  pass  view check
  PASS  slack        39 of 39 items passed, 304 s
  PASS  electrical   19 of 19 items passed, 302 s
  PASS  clocks       16 of 16 items passed, 500 s
  PASS  drc          3 of 3 items passed, 819 s
  PASS  lvs          10 of 10 items passed, 861 s
  PASS  ir           2 of 2 items passed, 717 s
  FAIL  rtl          4 of 6 items passed, 947 s
  PASS  mutants      2 of 2 items passed, 971 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       10 of 10 items passed, 290 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL pool_hmr (not signed off): 30 passed; failed: rtl; not applicable: frozen, rebuilt, levels
  PASS  power        4 of 4 items passed, 230 s     (memory test workload, signoff/pool_hmr_bist.toml)
  PASS  ir           2 of 2 items passed, 374 s
  pass  scan shift: 8 chains of 841/842/842/841/842/842/842/255 flops shift the pattern to scan_out, ...
  pass  latency: L = 11 (at most 15) at 128 A_DIN, 18 A_ADDR, 2 A_WEN, 2 A_MEN pins; ...
  pass  stage balance: spread 1.636 ns between stage 5 (9.306 ns) and stage 7 (7.670 ns), limit 2.08 ns
  pass  fanout: 6143 functional flops drive at most 24 sinks (limit 24)
  pass  layout: utilization, aspect, macros, halos, pins, supply grid, scan chains, clock gates and constraints ...
  pass  four state: control outputs known in reset and for 400 cycles after it
  pass  eco correlation: setup largest -9 ps, hold largest -3 ps over the 100 worst endpoints (limit 50 ps)
  own checks: all 7 passed
  PASS  rtl          6 of 6 items passed, 113 s       (sign-off's rtl check on the synthesized netlist)
  sort window mutant proof: PASS 0 46 (sby exit 0)
  column walker mutant proof: PASS 0 10 (sby exit 0)
  memory BIST mutant proof: PASS 0 10 (sby exit 0)
  release: FAIL

=========================================== ==========================================
figure                                      release 1.3 build (release 1.2)
=========================================== ==========================================
setup slack, func, slow                     +0.110 ns, 0.10965 (+0.083)
hold slack, fast                            +0.050 ns, 0.04953 (+0.050)
clock-pin slew, typical                     121.7 ps (128.4), limit 150
port skew, clk_core, slow                   0.418 ns (0.347), limit 0.5
power, sustained workload                   46.17 mW (45.07)
power while the memory test runs            62.91 mW, 17.58 mW of it in the SRAMs
static IR drop, sustained / memory test     0.107% / 0.108% (0.073%)
standard cell area                          830,191 um2, 61.2% utilization (789,881)
wire length                                 2,788,390 um (2,343,066)
bench, twelve runs                          18.9 s
DRC, LVS, antennas, routing                 none
mutants                                     100% of 30; 85% of 20 in control logic
hand-off views, model against flat timing   within 24 ps (36)
=========================================== ==========================================

Setup moved from +0.083 to +0.110 ns against release 1.2, and hold stayed
at the flow's margin. The layout is a new one (resistance-aware global
routing, ``bist-5.rst``; the ECO's stage budget and SRAM-pin buffers,
``bist-6.rst``), so no single change is credited; the flow's margins are the
same as release 1.2's.

Views and sizes (``build/views``):

================================ ============
file                             bytes
================================ ============
pool_hmr.gds                     55,356,828
pool_hmr.lef                     67,214
pool_hmr.v                       6,092,503
pool_hmr_pg.v                    12,603,612
pool_hmr_slow.lib                263,105
pool_hmr_fast.lib                263,111
pool_hmr_slow.spef               45,544,702
pool_hmr_fast.spef               45,544,702
pool_hmr_func_slow.sdc           5,207
pool_hmr_func_fast.sdc           5,213
pool_hmr_shift_slow.sdc          5,204
pool_hmr_shift_fast.sdc          5,210
pool_hmr_clock_insertion.txt     927
================================ ============

What was not run or not met
---------------------------

- Sign-off's rtl check on the final netlist fails: 2,957 of 5,932
  registers reported, since it pairs neither the flow's register clones nor
  some registers that synthesis merged (``bist-5.rst``). Standing in: the
  same check on the synthesized netlist passes 6 of 6 and equiv passes.
- Metal fill and the kit's density rules, as in every release.
- The first two ECO rounds against the extraction of their results, figures
  and no gate: -553 ps and +193 ps at the worst of the 100 worst setup
  endpoints.
