Sixth run with the memory test: the record run of release 1.3
==============================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on commit 8850949, 8 threads,
06:21 to 08:23, in a second checkout of the same commit whose build folder was
a copy of ``bist-5.rst``'s: the stages up to detailed routing were reused by
content digest, and the three ECO rounds, the final report, the GDS,
sign-off, the memory test's power step and the own checks ran afresh. The
two ECO fixes of ``bist-5.rst`` are in: a long wire that misses the slew at
an SRAM input gets its buffer beside that pin, and the ECO's timing repair
works to a 6.8 ns budget into every interpolation stage register.

.. image:: bist-6.png

The memory test's cells, the controller green and the compare units yellow:

.. image:: bist-6-test.png

Result
------

``signoff run signoff/pool_hmr.toml --record``: SIGNOFF FAIL, 34 checks, 29
passed, one failed (rtl); frozen, rebuilt, levels and record not applicable.
Electrical passes 19 of 19 and faults 9 of 9 (the stage-balance fault can be
judged again now that the clean layout passes). The memory test's power
step (``signoff/pool_hmr_bist.toml``, ``--only power,ir``) passes both. The
rtl failure is the check's pairing of register clones (``bist-5.rst``) and
stands as a tool row in ``signoff/pending``; ``make rtl-synthesized`` passes.

========================================== ============== ============== ==============
figure                                     release 1.2    bist-5         this run
========================================== ============== ============== ==============
setup slack, func, slow                    +0.083 ns      +0.053 ns      +0.110 ns
hold slack, fast                           +0.050 ns      +0.049 ns      +0.050 ns (0.0495)
slew at ``A_DIN[43]`` of head SRAM 2       -              1.036 ns       no miss
stage spread (own check)                   1.466 ns       2.727 ns       1.636 ns
standard-cell area                         789,881 um2    829,522 um2    830,191 um2
power, sustained workload                  45.07 mW       46.17 mW       46.17 mW
power while the memory test runs           -              62.91 mW       62.91 mW
static IR drop, sustained / memory test    0.073% / -     0.107 / 0.108% 0.107 / 0.108%
bench, twelve runs                         -              20.7 s         18.4 s
========================================== ============== ============== ==============

The ECO rounds, slow-corner setup and hold by their own estimates::

    round 1: start -1.317 / +0.077, 15 long-wire buffers, after repair +0.101 / +0.077, estimate -0.096 / +0.062
    round 2: start -0.192 / +0.087,  6 long-wire buffers, after repair +0.064 / +0.087, estimate -0.011 / +0.069
    round 3: start +0.017 / +0.081,  3 long-wire buffers, after repair +0.108 / +0.081, estimate +0.108 / +0.081

Stage balance (``scripts/stage_balance.sh`` on sign-off's slow SPEF)::

    stage  3    81 pins  worst arrival  9.268 ns  at u_interp.stage3_remainder[8]$_DFF_P_/D
    stage  5    85 pins  worst arrival  9.306 ns  at u_interp.stage5_quotient[0]$_SDFF_PN0_/D
    stage  7    89 pins  worst arrival  7.670 ns  at u_interp.stage7_sum[8]$_DFF_P_/D
    pass  stage balance: spread 1.636 ns between stage 5 (9.306 ns) and stage 7 (7.670 ns), limit 2.08 ns

With the budget, round 1 repaired 162 stage endpoints by resizing 158 cells
and adding 16 buffers. Setup at sign-off moved from +0.053 to +0.110 ns ns and
hold from +0.049 to +0.050 ns (0.0495) ns against bist-5's layout of the same placement.
Against release 1.2 (+0.083 and +0.050 ns), setup is better and hold stays
at the flow's margin of 0.05 ns. With the budget, round 1 resized 158 cells
on the interpolation's paths; which change moved the worst setup endpoint
was not traced. The standard cells take 40,310 um2 more than in
release 1.2 (830,191 against 789,881 um2) in the same core.

What was not run or not met
---------------------------

- Own checks, all 7 pass: scan shift (8 chains, 841 or 842 flops, 255 on
  ``pclk``), latency L = 11, stage balance 1.636 ns, fanout 24, layout (both
  SRAM clock pins on one net among its items), four-state, eco correlation
  (setup -9 ps, hold -3 ps over the 100 worst endpoints). ``make
  rtl-synthesized`` passes 6 of 6.
- Sign-off's rtl check on the final netlist fails (tool row, ``bist-5.rst``).
- The first two ECO rounds against the extraction of their results, figures
  and no gate: round 1 setup -553 ps, round 2 +193 ps at the worst of the 100
  worst endpoints.
- This is not a release build. ``make release`` in a fresh clone of the
  same commit ran beside it (``release-1.3.rst``); since the commit 8850949
  carried ``bist-5.rst``'s figures in ``runs/signoff.csv``, that clone took
  the commit that records this run's figures before its sign-off step.
- Density and fill, as for every release, are not checked.
