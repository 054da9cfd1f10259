Release 1.2
===========

Release 1.2 changes the ECO stage only: a third round follows the two of
release 1.1 (``eco-correlation.rst``, section A third round). It starts from
the extraction of the second round's result, on a layout that is already
closed, and repairs what the flow's own margins still ask. On this layout it
added one slew buffer and two hold buffers (3 cells, 6 nets) and raised the
worst fast-corner hold slack from +0.048 ns to +0.050 ns. The stages up to
and including the second round repeat release 1.1 byte for byte.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` with 8 threads on commit a64133b,
in the clone that had built release 1.1 (commit 5106776), 16:58 to 18:04.
The stages before the ECO had the same inputs by content digest and were
taken from that build; all three ECO rounds, GDS and sign-off ran again. It
wrote ``runs/signoff.csv`` (commit 82bfee9).

::

  ECO start, slow corner: setup -1.229 ns, hold -0.029 ns      (round 1)
  ECO: 349 cells added, 1113 nets touched, 0 wires removed
  ECO start, slow corner: setup -0.066 ns, hold 0.132 ns       (round 2)
  ECO start, fast corner: setup 1.696 ns, hold 0.042 ns
  ECO: 21 cells added, 52 nets touched, 31 wires removed
  ECO start, slow corner: setup 0.083 ns, hold 0.132 ns        (round 3)
  ECO start, fast corner: setup 1.695 ns, hold 0.048 ns
  ECO: 3 cells added, 6 nets touched, 3 wires removed
  ECO estimate, fast corner: setup 1.695 ns, hold 0.050 ns
  PASS  slack        39 of 39 items passed, 216 s
  PASS  clocks       16 of 16 items passed, 337 s
  PASS  drc          3 of 3 items passed, 1424 s
  PASS  lvs          10 of 10 items passed, 508 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       8 of 8 items passed, 117 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pool_hmr: 30 passed; not applicable: frozen, rebuilt, levels, record
  pass  eco correlation: setup largest -2 ps, hold largest +2 ps over the 100 worst endpoints (limit 50 ps)
  own checks: all 7 passed

Release run
-----------

Commit 82bfee9, cloned fresh into an empty folder with an empty build
folder, then ``make release`` with 8 threads. It ran from 18:04 to 19:50 (1 h
46 min; a CI run of the same commit shared the machine for its first 15
minutes): synthesis to GDS, the hand-off views and the view check,
``signoff run signoff/pool_hmr.toml --release``, the own checks, sign-off's
rtl check on the synthesized netlist and the mutant proof. The target ended
with ``release: pass`` (exit 0).

The routed database and the three ECO rounds' databases equal, byte for
byte, those of the record run (MD5 of ``5_6_eco.odb``
9803be55fa7ac25a243fb65b9b6c373e; of ``5_5_eco.odb``
4aaf37f47bca17a366ec9f9e8409dac9, as in release 1.1), so the record check
compares like with like.

::

  pass  views: pool_hmr.gds pool_hmr.lef pool_hmr.v pool_hmr_clock_insertion.txt pool_hmr_fast.lib ...
  pass  view check
  PASS  slack        39 of 39 items passed, 277 s
  PASS  clocks       16 of 16 items passed, 396 s
  PASS  electrical   19 of 19 items passed, 276 s
  PASS  drc          3 of 3 items passed, 682 s
  PASS  lvs          10 of 10 items passed, 737 s
  PASS  ir           2 of 2 items passed, 737 s
  PASS  mutants      2 of 2 items passed, 884 s
  PASS  rtl          7 of 7 items passed, 935 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       9 of 9 items passed, 172 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pool_hmr: 31 passed; not applicable: frozen, rebuilt, levels
  release: pass

================================ ==========================================
figure                           release 1.2 (release 1.1)
================================ ==========================================
setup slack, func, slow          +0.083 ns, 0.08253 (+0.083, 0.08305)
hold slack, fast                 +0.050 ns, 0.05038 (+0.048)
clock-pin slew, typical          128.4 ps (128.4), limit 150
port skew, clk_core, slow        0.347 ns (0.347), limit 0.5
power, sustained workload        45.07 mW (45.07)
static IR drop                   0.073% per rail (0.073%)
standard cell area               789,881 um2, 59.8% of the core (789,825)
wire length                      2,343,066 um (2,343,027)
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
  pass  eco correlation: setup largest -2 ps, hold largest +2 ps over the 100 worst endpoints (limit 50 ps)
  own checks: all 7 passed
  PASS  rtl          6 of 6 items passed, 42 s        (sign-off's rtl check on the synthesized netlist)
  sort window mutant proof: PASS 0 50 (sby exit 0)

The Makefile's figures for the first two rounds against the extraction of
their own results, which are not held to a limit:

::

  FAIL  eco correlation round 1 against its extraction: setup largest -289 ps, hold largest +60 ps over the 100 worst endpoints (limit 50 ps)
  FAIL  eco correlation round 2 against its extraction: setup largest -63 ps, hold largest +18 ps over the 100 worst endpoints (limit 50 ps)

Round 1: worst slack +0.022 ns estimated, -0.066 ns extracted, 43 of 100
within 50 ps (the largest on a reset-tree recovery check). Round 2: 98 of
100 within, the two others ``u_merge.rd_req[3]`` and its clone. Each is
followed by a round that starts from that extraction.

Views
-----

=============================== ============ ==========================================
file                            bytes        made by
=============================== ============ ==========================================
``pool_hmr.gds``                50,682,498   the flow's final GDS
``pool_hmr.lef``                67,214       OpenROAD's abstract
``pool_hmr_slow.lib``           263,102      timing model, slow corner alone
``pool_hmr_fast.lib``           263,115      timing model, fast corner alone
``pool_hmr.v``                  5,851,600    final netlist without physical cells
``pool_hmr_pg.v``               12,408,976   final netlist with supply pins
``pool_hmr_slow.spef``          42,214,625   extraction as sign-off's, slow
``pool_hmr_fast.spef``          42,214,625   extraction as sign-off's, fast
``pool_hmr_func_slow.sdc``      5,217        budgets resolved, func, slow
``pool_hmr_func_fast.sdc``      5,209        budgets resolved, func, fast
``pool_hmr_shift_slow.sdc``     5,214        budgets resolved, shift, slow
``pool_hmr_shift_fast.sdc``     5,206        budgets resolved, shift, fast
``pool_hmr_clock_insertion.txt`` 949         insertion delay, slow and fast
=============================== ============ ==========================================

``pass  views`` and ``pass  view check``. The timing models are each
written in a session with only their corner loaded. Against flat timing of
the routed block, worst slack of each port group in ns (model, flat):

====== ======== ========= ================= =================
corner ports    direction setup             hold
====== ======== ========= ================= =================
slow   head*    inputs    1.117, 1.084      0.176, 0.212
slow   head*    outputs   3.126, 3.162      0.442, 0.409
slow   line*    inputs    0.191, 0.162      0.506, 0.539
slow   line*    outputs   1.680, 1.716      0.267, 0.234
slow   apb*     inputs    7.083, 7.074      0.224, 0.233
slow   apb*     outputs   10.848, 10.858    0.387, 0.378
fast   head*    inputs    3.100, 3.074      0.025, 0.054
fast   head*    outputs   3.870, 3.899      0.153, 0.127
fast   line*    inputs    1.720, 1.696      0.139, 0.166
fast   line*    outputs   2.272, 2.298      0.073, 0.050
fast   apb*     inputs    10.031, 10.025    0.053, 0.060
fast   apb*     outputs   11.409, 11.415    0.136, 0.130
====== ======== ========= ================= =================

The largest difference is 36 ps (slow, head and line outputs). The clock
insertion table is unchanged from release 1.0 (``doc/integration.rst``).

Not run: fill and a density check (sign-off's DRC notes that density was not
checked), memory test (the SRAMs' BIST ports are tied off), and the flow's
``make lvs`` (sign-off's lvs stands in). The layout picture is
``release-1.2.png``, drawn from the record run's final database, which the
release run repeats byte for byte.
