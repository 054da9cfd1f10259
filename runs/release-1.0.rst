Release 1.0
===========

Commit ec884ed, cloned fresh into an empty folder with an empty build
folder, then ``make release`` with 8 threads. It ran from 09:37 to 10:47 (1 h
10 min): synthesis to GDS, the hand-off views and the view check,
``signoff run signoff/pool_hmr.toml --release``, the own checks, sign-off's
rtl check on the synthesized netlist and the mutant proof. The target ended
with ``release: FAIL`` (exit 2) because one own check failed. Sign-off itself
passed with the release bars.

The final database is byte for byte the one of an earlier build of commit
9fd4908, which differs from ec884ed in no file that the flow reads. A
sign-off run of its own on that build (``signoff run ... --record``, SIGNOFF
PASS, 30 checks) wrote ``runs/signoff.csv`` (commit e0ea438), since a release
run compares its figures with the record and cannot write it. The GDS files
of the two builds differ only in the header's date.

Sign-off
--------

::

  PASS  slack        39 of 39 items passed, 136 s
  PASS  clocks       16 of 16 items passed, 255 s
  PASS  electrical   19 of 19 items passed, 135 s
  PASS  drc          3 of 3 items passed, 509 s
  PASS  lvs          10 of 10 items passed, 493 s
  PASS  mutants      2 of 2 items passed, 620 s
  PASS  rtl          7 of 7 items passed, 655 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       9 of 9 items passed, 96 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pool_hmr: 31 passed; not applicable: frozen, rebuilt, levels

The goals check holds the die area of the frozen outline, 2,902,862 um2
against at most 2,902,900 um2. The faults check planted the view check's
TopMetal2 obstruction too, which only a release plants, and the view check
caught it ("FAIL  view check: LEF obstruction on TopMetal2").

================================ ==========================================
figure                           release 1.0
================================ ==========================================
setup slack, func, slow          +0.093 ns
hold slack, fast                 +0.035 ns (func and shift)
clock-pin slew, typical          128.4 ps (limit 150)
port skew, clk_core, slow        0.347 ns (limit 0.5)
power, sustained workload        45.08 mW
static IR drop                   0.073% per rail
standard cell area               789,455 um2, 59.7% of the core
wire length                      2,342,950 um
DRC, LVS, antennas, routing      none
mutants                          100% of 30; 95% of 20 in control logic
bench on RTL                     11 runs, 24.1 s
================================ ==========================================

Own checks
----------

::

  pass  scan shift: 8 chains of 785/785/785/785/785/785/786/247 flops shift the pattern to scan_out, ...
  pass  latency: L = 11 (at most 15) at 128 A_DIN, 18 A_ADDR, 2 A_WEN, 2 A_MEN pins; ...
  pass  stage balance: spread 1.466 ns between stage 5 (8.853 ns) and stage 10 (7.387 ns), limit 2.08 ns
  pass  fanout: 5739 functional flops drive at most 24 sinks (limit 24)
  pass  layout: utilization, aspect, macros, halos, pins, supply grid, scan chains, clock gates and constraints ...
  pass  four state: control outputs known in reset and for 400 cycles after it
  FAIL  eco correlation: setup largest +69 ps, hold largest -16 ps over the 100 worst endpoints (limit 50 ps)
  own checks: 1 failed (eco correlation), 6 passed
  PASS  rtl          6 of 6 items passed, 28 s        (sign-off's rtl check on the synthesized netlist)
  sort window mutant proof: PASS 0 34 (sby exit 0)

The miss is explained in ``eco-correlation.rst`` and stands in the pending
list. The Makefile's figure for the first round against its own extraction
was: setup largest +203 ps, hold +45 ps.

Views
-----

=============================== ============ ==========================================
file                            bytes        made by
=============================== ============ ==========================================
``pool_hmr.gds``                50,673,006   the flow's final GDS
``pool_hmr.lef``                67,214       OpenROAD's abstract
``pool_hmr_slow.lib``           263,102      timing model, slow corner alone
``pool_hmr_fast.lib``           263,115      timing model, fast corner alone
``pool_hmr.v``                  5,849,568    final netlist without physical cells
``pool_hmr_pg.v``               12,407,386   final netlist with supply pins
``pool_hmr_slow.spef``          42,211,585   extraction as sign-off's, slow
``pool_hmr_fast.spef``          42,211,585   extraction as sign-off's, fast
``pool_hmr_func_slow.sdc``      5,209        budgets resolved, func, slow
``pool_hmr_func_fast.sdc``      5,209        budgets resolved, func, fast
``pool_hmr_shift_slow.sdc``     5,206        budgets resolved, shift, slow
``pool_hmr_shift_fast.sdc``     5,206        budgets resolved, shift, fast
``pool_hmr_clock_insertion.txt`` 937         insertion delay, slow and fast
=============================== ============ ==========================================

``pass  views`` and ``pass  view check``. The timing models against flat
timing of the routed block, worst slack of each port group in ns (model,
flat):

====== ======== ========= ================= =================
corner ports    direction setup             hold
====== ======== ========= ================= =================
slow   head*    inputs    1.117, 1.084      0.202, 0.238
slow   head*    outputs   3.133, 3.169      0.441, 0.408
slow   line*    inputs    0.191, 0.162      0.506, 0.539
slow   line*    outputs   1.715, 1.750      0.220, 0.187
slow   apb*     inputs    7.083, 7.074      0.224, 0.233
slow   apb*     outputs   10.848, 10.858    0.387, 0.378
fast   head*    inputs    3.100, 3.074      0.039, 0.069
fast   head*    outputs   3.871, 3.900      0.153, 0.127
fast   line*    inputs    1.720, 1.695      0.139, 0.166
fast   line*    outputs   2.296, 2.322      0.058, 0.035
fast   apb*     inputs    10.031, 10.025    0.053, 0.060
fast   apb*     outputs   11.408, 11.415    0.137, 0.130
====== ======== ========= ================= =================

The largest difference is 36 ps (slow, head and line). The models' arcs do
not depend on the input edge, which accounts for most of it.

Not run or not checked
----------------------

- Sign-off's DRC ran without the kit's density rules ("density was not
  checked") and without the kit's extra rules ("the kit's extra rules were
  not run: this is a release of over 10,000 cells"). The SRAMs are black
  boxes to DRC and LVS.
- No metal fill was drawn.
- Power comes from a run without cell delays, so glitch power is left out.
- The rtl and equivalence checks compare with ``scan_en`` at 0 only, and 4
  of 19,275 compare points of the rtl check rest on random simulation.
- The view check's layout session reads the views in a stand-in top; no
  chip-level routing or timing was run.
