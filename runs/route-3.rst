Third routed pass: rebalanced interpolation, repair on sign-off's parasitics
============================================================================

Run: ``make signoff`` in the working tree of commit 37db0c6, with the ECO's
fill removal moved ahead of the parasitics (committed in 2f9a4b5); 8
threads. RTL of commit eadf77a (the rebalanced interpolation stages). Flow
from synthesis; global routing ran twice (see below). The layout differs from
``route-4.png`` only by the cells of the last ECO.

What changed against ``route-2.rst``, each from a report of that run:

- Repair asks for 0.75 ns edges and a fanout of 8 (flow mode of the SDC
  only) with a fifth of each limit in hand; the worst setup path of route-2
  had a 1x buffer on 292 fF with 1.8 ns edges.
- Leaf clock buffers with registers across an SRAM strip get a buffer beside
  those registers (11 in this run); route-2 had 290 fF leaf wires round a
  strip and 286 ps at the clock pins.
- Buffers on every test pin after the chains are stitched (11 pins met logic
  directly).
- The ECO runs two rounds, each on SPEF extracted as sign-off extracts it
  (the kit's cut resistances, capacitance times 1.12 slow and 0.88 fast).
- Repair after global routing takes out strings of rebuffer cells (one
  division path carried 14 of them at -0.64 ns) and ends without buffering.
- Global routing reserves 0.35 of Metal3 and 0.1 of Metal5 (0.5 and 0.15
  left 35 cells over capacity at the SRAM corners in the first attempt).
- Division stages form both second trials at once; the zq and scaled-sum
  additions moved one stage earlier (commit eadf77a).

Flow stages:

=========================== ==================================================
stage                       result
=========================== ==================================================
placed                      setup +0.152 ns; stage spread 2.94 ns (placed
                            estimate, no repair)
clock tree                  register latency 2.79 to 3.24 ns; setup +0.109,
                            hold +0.050 ns after repair
global route                no overflow; setup +0.06, hold +0.05 ns
ECO round 1                 start -0.726 ns (sign-off's parasitics), 298
                            cells added
ECO round 2                 start -0.106 ns, 7 cells added
=========================== ==================================================

Sign-off verdict: SIGNOFF FAIL, from pending rows that no longer failed and
two real misses. Passed: lock, design, size, structure, crossings,
placement, coverage, bench, antenna, parasitics, corners, grid, constrained,
exceptions, macros, sdc, routing, power (44.97 mW), equiv, ir (0.074%),
gatesim, lvs, mutants, rtl (7 of 7), drc. Failed:

::

  slack       setup and hold met everywhere (setup +0.060 ns func/slow,
              hold +0.034 ns fast); the pending rows for them failed as stale
  clocks      slew at typical 475.5 ps (at most 150) on 5 pins of the leaf of
              u_core_regs.shadow_clk that spans 400 um; port skew met (0.348 ns)
  electrical  1 fanout miss: wire18808/X drives 16 SRAM mask pins (at most 8)
  faults      all 8 planted faults caught; the pending row of stage_late_launch failed as stale
  record      runs/signoff.csv has no row

Own checks on the same database: scan shift pass (785 or 786 flops in
chains 0 to 6, 247 in chain 7), latency L = 11 pass, stage balance pass
(1.481 ns between stage 6 at 8.884 ns and stage 10 at 7.403 ns), fanout
pass (24 at most), layout and no TopMetal2 pass, four-state pass; sign-off's
rtl check on the synthesized netlist passes.

The rtl check on the final layout passed here, where route-2 left 190
register clones unpaired (``rtl-clones.rst``), so its tool row is gone.
The two misses led to the ECO's fanout split and clock-leaf buffers of commit
2f9a4b5.
