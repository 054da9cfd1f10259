First bench, mutants and coverage
=================================

Runs: ``signoff run signoff/pool_hmr.toml --only lock,design,bench`` and
``--only mutants,coverage -j 4``, Verilator, the kit's SRAM model.

The first bench run passed nine of ten runs. ``resets_apb`` failed on a
configuration write issued as the first APB access after ``presetn``:

::

  write GAIN0 in the first cycle after presetn: expected apb_pslverr (automatic copy owed)
  observed: accepted, STATUS = 0x38 (CONFIG_DIRTY), no update pending

The core-reset synchronizer in the APB block reset to "core in reset", so for
two ``pclk`` cycles the automatic copy was not yet owed, the write went in and
set the dirty flag, and the dirty flag then held the reset configuration back
for good: the core kept running on the configuration from before the reset
while ``HEAD_ENABLE`` read 0. The fix (commit 6ab9608) resets that
synchronizer to "running" and refuses configuration writes whenever a copy
is owed, requested or automatic. The interface now states the outcome. After
it all ten runs passed, in 41 s of simulation in all.

==================== ======== =====================================
run                  result   note
==================== ======== =====================================
workload             pass     ``FIGURE cycles_per_profile 3079``
review               pass     findings 1 to 8 and 13 to 16
resets_core          pass
resets_apb           pass     after the fix above
resets_both          pass
backpressure         pass
contention           pass
apb                  pass
arith                pass
disable              pass
==================== ======== =====================================

Mutants: 26 of 30 caught in the general draw and 19 of 20 in control logic
(bars 26 and 14), 272 s. Two survived:

- ``u_out.line_tlast`` never reset. The bench did not look at ``line_tlast``
  while ``line_tvalid`` was low. The interface now says it is low then, and
  the bench checks it in every cycle (commit after 6dda7d1).
- ``u_window1.not_above[0]`` stuck at 1 in the eviction mode of the sort
  window. In the only case it changes, a new point below entry 0 of a full
  window, no entry of the window is loaded, so the window behaves the same.
  We read it as an equivalent mutant; signoff's proof did not finish.

Coverage: 100% of lines and branches (3 of 3 items).
