Release 1.1
===========

Release 1.1 changes the ECO stage only (``eco-correlation.rst``): its
estimate drops unchanged nets' coupling to the nets a round rewires and keeps
the extraction of nets that keep their pins, and each round reads the SDC
again on extracted wires, so that port budgets count from the register that
sign-off picks. The last change made the second round repair the fast-corner
hold of the ``line_tdata`` outputs, so the layout differs from release 1.0's.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` with 8 threads on the flow of
d245eba, in the clone that had built release 1.0 (commit ec884ed), 13:07 to
14:04. The stages before the ECO had the same inputs by content digest and
were taken from that build; the ECO, GDS and sign-off ran again. It wrote
``runs/signoff.csv`` (commit 56ce7fa), since a release run compares its
figures with the record and cannot write it.

::

  ECO start, slow corner: setup -1.229 ns, hold -0.029 ns      (round 1)
  ECO: 349 cells added, 1113 nets touched, 0 wires removed
  ECO start, slow corner: setup -0.066 ns, hold 0.132 ns       (round 2)
  ECO start, fast corner: setup 1.696 ns, hold 0.042 ns
  ECO: 21 cells added, 52 nets touched, 31 wires removed
  PASS  slack        39 of 39 items passed, 291 s
  PASS  clocks       16 of 16 items passed, 424 s
  PASS  electrical   19 of 19 items passed, 290 s
  PASS  drc          3 of 3 items passed, 1624 s
  PASS  lvs          10 of 10 items passed, 540 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       8 of 8 items passed, 152 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pool_hmr: 30 passed; not applicable: frozen, rebuilt, levels, record
  FAIL  eco correlation: setup largest -221 ps, hold largest +18 ps over the 100 worst endpoints (limit 50 ps)
  own checks: 1 failed (eco correlation), 6 passed

Commit 5106776 then changed the estimate alone. Its second round, rerun on
this run's round 1 database, wrote a database equal byte for byte to this
run's (MD5 4aaf37f47bca17a366ec9f9e8409dac9), and its estimate lies within
50 ps of this run's sign-off tables on 98 of the 100 worst setup endpoints
(largest -63 ps) and on all 100 hold endpoints (largest +18 ps).

Release run
-----------

Commit 5106776, cloned fresh into an empty folder with an empty build
folder, then ``make release`` with 8 threads. It ran from 14:16 to 15:40 (1 h
24 min): synthesis to GDS, the hand-off views and the view check,
``signoff run signoff/pool_hmr.toml --release``, the own checks, sign-off's
rtl check on the synthesized netlist and the mutant proof. The target ended
with ``release: FAIL`` (exit 2) because one own check failed. Sign-off itself
passed with the release bars.

The routed database, the first ECO round's database and the second round's
database equal, byte for byte, those of the record run (MD5 of
``5_5_eco.odb`` 4aaf37f47bca17a366ec9f9e8409dac9), so the record check
compares like with like.

::

  PASS  electrical   19 of 19 items passed, 235 s
  PASS  slack        39 of 39 items passed, 237 s
  PASS  clocks       16 of 16 items passed, 325 s
  PASS  lvs          10 of 10 items passed, 518 s
  PASS  drc          3 of 3 items passed, 534 s
  PASS  mutants      2 of 2 items passed, 646 s
  PASS  rtl          7 of 7 items passed, 678 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       9 of 9 items passed, 118 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pool_hmr: 31 passed; not applicable: frozen, rebuilt, levels

================================ ==========================================
figure                           release 1.1 (release 1.0)
================================ ==========================================
setup slack, func, slow          +0.083 ns (+0.093)
hold slack, fast                 +0.048 ns (+0.035), func and shift
clock-pin slew, typical          128.4 ps (128.4), limit 150
port skew, clk_core, slow        0.347 ns (0.347), limit 0.5
power, sustained workload        45.07 mW (45.08)
static IR drop                   0.073% per rail (0.073%)
standard cell area               789,825 um2, 59.8% of the core (789,455)
wire length                      2,343,027 um (2,342,950)
DRC, LVS, antennas, routing      none
mutants                          100% of 30; 95% of 20 in control logic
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
  FAIL  eco correlation: setup largest -63 ps, hold largest +18 ps over the 100 worst endpoints (limit 50 ps)
  own checks: 1 failed (eco correlation), 6 passed
  PASS  rtl          6 of 6 items passed, 26 s        (sign-off's rtl check on the synthesized netlist)
  sort window mutant proof: PASS 0 30 (sby exit 0)

The eco correlation miss: 98 of the 100 worst setup endpoints of the second
round's estimate lie within 50 ps of sign-off's timing; the two others are
``u_merge.rd_req[3]`` and its clone, estimated +0.155 ns and +0.092 ns at
sign-off. ``eco-correlation.rst`` traces it, and it stands in the pending
list. The Makefile's figure for the first round against its own extraction
was: worst slack +0.022 ns estimated, -0.066 ns extracted; largest
difference -289 ps (a recovery check on ``u_merge.g_head[2].write_slot[0]``),
43 of 100 within 50 ps; hold largest +60 ps. The first round is followed by
the second, which starts from that extraction, so this figure is not held to
a limit.

Views
-----

=============================== ============ ==========================================
file                            bytes        made by
=============================== ============ ==========================================
``pool_hmr.gds``                50,678,792   the flow's final GDS
``pool_hmr.lef``                67,214       OpenROAD's abstract
``pool_hmr_slow.lib``           263,102      timing model, slow corner alone
``pool_hmr_fast.lib``           263,115      timing model, fast corner alone
``pool_hmr.v``                  5,851,362    final netlist without physical cells
``pool_hmr_pg.v``               12,408,706   final netlist with supply pins
``pool_hmr_slow.spef``          42,212,861   extraction as sign-off's, slow
``pool_hmr_fast.spef``          42,212,861   extraction as sign-off's, fast
``pool_hmr_func_slow.sdc``      5,227        budgets resolved, func, slow
``pool_hmr_func_fast.sdc``      5,219        budgets resolved, func, fast
``pool_hmr_shift_slow.sdc``     5,224        budgets resolved, shift, slow
``pool_hmr_shift_fast.sdc``     5,216        budgets resolved, shift, fast
``pool_hmr_clock_insertion.txt`` 953         insertion delay, slow and fast
=============================== ============ ==========================================

``pass  views`` and ``pass  view check``. The timing models against flat
timing of the routed block, worst slack of each port group in ns (model,
flat):

====== ======== ========= ================= =================
corner ports    direction setup             hold
====== ======== ========= ================= =================
slow   head*    inputs    1.117, 1.084      0.176, 0.212
slow   head*    outputs   3.127, 3.162      0.441, 0.409
slow   line*    inputs    0.191, 0.162      0.506, 0.539
slow   line*    outputs   1.684, 1.720      0.265, 0.232
slow   apb*     inputs    7.083, 7.074      0.224, 0.233
slow   apb*     outputs   10.848, 10.858    0.387, 0.378
fast   head*    inputs    3.100, 3.074      0.025, 0.054
fast   head*    outputs   3.869, 3.899      0.153, 0.127
fast   line*    inputs    1.720, 1.696      0.139, 0.166
fast   line*    outputs   2.272, 2.298      0.072, 0.049
fast   apb*     inputs    10.031, 10.025    0.053, 0.060
fast   apb*     outputs   11.408, 11.415    0.137, 0.130
====== ======== ========= ================= =================

The largest difference is 36 ps (slow, head and line outputs). The clock
insertion table is unchanged from release 1.0 (``doc/integration.rst``).

Not run: fill and a density check (sign-off's DRC notes that density was not
checked), memory test (the SRAMs' BIST ports are tied off), and the flow's
``make lvs`` (sign-off's lvs stands in). The layout picture is
``release-1.1.png``.
