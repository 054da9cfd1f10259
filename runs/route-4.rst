Fourth routed pass: the first SIGNOFF PASS
==========================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in the working tree at commit
2f9a4b5, 8 threads. RTL of commit eadf77a. Synthesis, floorplan, placement,
clock tree, global and detailed routing were taken from the run of
``route-3.rst`` in the same tree: their inputs have the same content at
2f9a4b5, which the stage digests confirmed; the two ECO rounds, fill, GDS,
sign-off and the own checks ran afresh. Picture: ``route-4.png``.

Against ``route-3.rst`` only the ECO changed: nets over the fanout limit of 8
are split into buffered groups of eight, and the registers of a clock leaf
with slow edges get buffers beside them.

=========================== ==================================================
stage                       result
=========================== ==================================================
ECO round 1                 start setup -0.726 ns, hold -0.005 ns (slow) and
                            -0.046 ns (fast), 54 slew misses at 0.8 of the
                            limits; 1 net over fanout 8 (2 buffers), 2 clock
                            leaves with slow edges (9 buffers); 308 cells
ECO round 2                 start setup -0.102 ns; 5 cells
=========================== ==================================================

Sign-off verdict: **SIGNOFF PASS** (30 checks passed; frozen, rebuilt and
levels not applicable; record written by this run into ``signoff.csv``).

::

  slack       setup +0.046 ns (func, slow), hold +0.035 ns (fast, an output),
              +0.050 ns (fast, a register); shift setup +21.70 ns
  clocks      clock-pin slew at typical 125.9 ps (at most 150); port skew
              0.348 ns (at most 0.5); register latency 2.765 ns mean, slow
  electrical  no slew, capacitance or fanout miss; worst SRAM A_DIN slew
              0.537 ns (at most 0.595), A_DOUT load 62.8 fF (at most 64);
              every switching port buffered
  power       44.98 mW on the sustained workload (clock tree 24.0 mW)
  ir          0.074% on VDD and VSS
  drc, lvs    0 violations; 134,750 instances and 46,028 nets compared
  rtl         7 of 7 items (4 of 19,275 points rest on random cycles:
              u_walker.g_left[*].point_x[19])
  faults      8 of 8 planted faults caught
  size        30,822 cells without buffers and ties, 38,291 in all; 5,510
              registers
  area        die 2,145.12 x 1,353.24 um (2,902,862 um2), core 2,125.92 x
              1,330.56 um (2,828,664 um2), cells 787,861 um2, 59.7% final

Own checks on the same database, all pass: scan shift (eight chains of 785,
785, 785, 785, 785, 785, 786 and 247 flops), latency L = 11 at every write
pin, stage balance 1.473 ns (stage 6 at 8.876 ns, stage 10 at 7.403 ns;
limit 2.08), fanout 24 at most, layout (utilization, aspect, macros, halos,
pins, grid, chains, clock gates; signals up to Metal5, no TopMetal2 in the
GDS), four-state. Sign-off's rtl check on the synthesized netlist also
passes.

Not from a clean checkout. A clean-checkout run of 2f9a4b5 in its own build
folder placed the design differently (the cloning script sorted repeater
handles, whose order follows the heap) and stopped in the first ECO round
with GRT-0703 after a pin swap on a routed net; commit bec5233 fixes both.
