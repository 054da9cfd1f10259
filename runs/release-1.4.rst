Release 1.4 build
=================

Release 1.4 is release 1.3's design, with the at-speed memory test of the
six SRAMs reached through APB, signed off. It differs from release 1.3
only in sign-off's configuration: functional mode holds the scan
multiplexers that the flow inserts (``sg13g2_sdf*/SCE`` at 0) instead of
the ``scan_en`` port, which the RTL's clock gates also read
(``rtl-final.rst``). No input of any flow stage changed, and the layout is
release 1.3's byte for byte.

.. image:: release-1.4.png

The picture is drawn from this build's final database
(``IMAGE_DB=<6_final.odb> IMAGE_PNG=runs/release-1.4.png xvfb-run -a
openroad -no_splash -exit scripts/layout_image.tcl``).

Record run
----------

``rtl-final.rst``: ``make signoff SIGNOFF_FLAGS=--record`` with 8 threads on
commit 825dc3e, 10:06 to 10:53, SIGNOFF PASS (30 checks). The figures it
wrote to ``runs/signoff.csv`` equal those that ``bist-6.rst`` had written,
byte for byte, so commit 84f14b6 carries the file unchanged, with the run
record.

Release run
-----------

Commit 84f14b6, cloned fresh with an empty build folder, then ``make
release`` with 8 threads, from 10:53 to 13:21 (2 h 28 min; a CI
run of the same commit shared the machine for its first 16 minutes). The
clone stayed on 84f14b6 from start to finish, and the release started after
the record run's commit. Every flow stage ran from scratch. The routed
database and the final database equal those of the record build of
release 1.3 byte for byte (MD5 of ``5_route.odb``
9696c0a2ffffd2471ea5ee0d4f484527, of ``5_6_eco.odb`` and ``6_final.odb``
7a8b022cf190bd4da74666a998f1b179).

::

  pass  views: pool_hmr.gds pool_hmr.lef pool_hmr.v pool_hmr_clock_insertion.txt pool_hmr_fast.lib ...
  pass  view check                                    (models within 24 ps of flat timing)
  PASS  bench        16 of 16 items passed, 232 s
  PASS  slack        39 of 39 items passed, 397 s
  PASS  electrical   19 of 19 items passed, 396 s
  PASS  clocks       16 of 16 items passed, 520 s
  PASS  equiv        6 of 6 items passed, 522 s
  PASS  lvs          10 of 10 items passed, 693 s
  PASS  ir           2 of 2 items passed, 716 s
  PASS  gatesim      24 of 24 items passed, 746 s
  PASS  drc          3 of 3 items passed, 788 s
  PASS  rtl          6 of 6 items passed, 863 s
          note: compared only with sg13g2_sdf*/SCE = 0
  PASS  mutants      2 of 2 items passed, 932 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       10 of 10 items passed, 249 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pool_hmr: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  power        4 of 4 items passed, 169 s     (memory test workload, signoff/pool_hmr_bist.toml)
  PASS  ir           2 of 2 items passed, 288 s
  pass  scan shift: 8 chains of 841/842/842/841/842/842/842/255 flops shift the pattern to scan_out, ...
  pass  latency: L = 11 (at most 15) at 128 A_DIN, 18 A_ADDR, 2 A_WEN, 2 A_MEN pins; ...
  pass  stage balance: spread 1.636 ns between stage 5 (9.306 ns) and stage 7 (7.670 ns), limit 2.08 ns
  pass  fanout: 6143 functional flops drive at most 24 sinks (limit 24)
  pass  layout: utilization, aspect, macros, halos, pins, supply grid, scan chains, clock gates and constraints ...
  pass  four state: control outputs known in reset and for 400 cycles after it
  pass  eco correlation: setup largest -9 ps, hold largest -3 ps over the 100 worst endpoints (limit 50 ps)
  own checks: all 7 passed
  PASS  rtl          6 of 6 items passed, 88 s        (sign-off's rtl check on the synthesized netlist)
  sort window mutant proof: PASS 0 42 (sby exit 0)
  column walker mutant proof: PASS 0 10 (sby exit 0)
  memory BIST mutant proof: PASS 0 8 (sby exit 0)
  release: pass

=========================================== ============================ ============================
figure                                      release 1.4 build            release 1.3 build (release 1.2)
=========================================== ============================ ============================
verdict                                     SIGNOFF PASS, ``--release``  SIGNOFF FAIL on rtl (PASS)
rtl check, final netlist                    pass, 6 of 6 items           fail, 2,957 of 5,932 registers
                                                                         (pass)
setup slack, func, slow                     +0.110 ns (0.10965)          +0.110 ns (+0.083)
hold slack, fast                            +0.050 ns (0.04953)          +0.050 ns (+0.050)
clock-pin slew, typical                     121.7 ps, limit 150          121.7 ps (128.4)
port skew, clk_core, slow                   0.418 ns, limit 0.5          0.418 ns (0.347)
power, sustained workload                   46.17 mW                     46.17 mW (45.07)
power while the memory test runs            62.91 mW, 17.58 mW of it in  62.91 mW, 17.58 mW of it in
                                            the SRAMs                    the SRAMs (no memory test)
static IR drop, sustained / memory test     0.107% / 0.108%              0.107% / 0.108% (0.073%)
standard cell area                          830,191 um2, 61.2%           830,191 um2 (789,881)
wire length                                 2,788,390 um                 2,788,390 um (2,343,066)
bench, twelve runs (walltime summed)        18.8 s                       19.5 s
DRC, LVS, antennas, routing                 none                         none (none)
mutants                                     100% of 30; 85% of 20 in     the same (100%; 95%)
                                            control logic
hand-off views, model against flat timing   within 24 ps                 within 24 ps (36)
=========================================== ============================ ============================

The memory test's static IR drop is 0.108% on VSS and 0.079% on VDD (the
report's items ``drop/VSS`` and ``drop/VDD``); the README and integration
notes of release 1.3 gave the two rails the other way round. The bench
figure is the sum of the Verilator walltimes in the twelve run logs of
sign-off's bench check, by the same sum for both builds (release 1.3's
record gave 18.9 s).

Setup and hold equal release 1.3's, since the layout is the same; nothing
moved them. Against release 1.2, setup moved from +0.083 to +0.110 ns and
hold stayed at the flow's margin, on a new layout (resistance-aware global
routing, ``bist-5.rst``; the ECO's stage budget and SRAM-pin buffers,
``bist-6.rst``), so no single change is credited. The flow's margins
(setup and hold 0.05 ns) are release 1.2's.

Views and sizes (``build/views``), each the same size as release 1.3's:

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

- Metal fill and the kit's density rules, as in every release.
- The first two ECO rounds against the extraction of their results, figures
  and no gate: -553 ps and +193 ps at the worst of the 100 worst setup
  endpoints (the release log prints them as FAIL lines, which the flow
  ignores by design).
- Release 1.2's and route-3's final netlists were not run under the new
  hold (``rtl-final.rst``).
