# Pool-HMR

Pool-HMR is the four-head height-map resampler of an inline 3D inspection
ASIC. Four AXI4-Stream camera heads deliver calibrated points; each head's
profile is put in X order by a sort window and parked in half of that head's
512x64 sort-buffer SRAM. A merge network and a column walker bracket every
column of a 2,048-column grid, an 11-stage pipeline interpolates, scales and
saturates each height, and two 512x64 line SRAMs feed a 64-bit AXI4-Stream
line output. Configuration and counters sit behind APB. The block is one
flat hard macro on IHP SG13G2 at 120 MHz, built with OpenROAD-flow-scripts and
our own Tcl hooks.

![Routed Pool-HMR, first pass](runs/route-1.png)

The design is **not signed off**. See Status below.

## Targets and results

Figures name the run record in `runs/` and the commit that made them.

| target | limit | measured | run |
|---|---|---|---|
| function, bit-exact against the reference model | every bench run passes | 10 of 10 runs pass | `runs/bench-1.rst`; CI run at 7c19a8c |
| throughput, cycles per profile (1,024 points onto 2,048 columns) | at most 3,200 | 3,079 | workload run; CI run at 7c19a8c |
| mutants | 26 of 30 and 14 of 20 | 26 of 30, 19 of 20 | `runs/bench-1.rst` |
| coverage | 90% of lines and branches | 100% and 100% | `runs/bench-1.rst` |
| latency, bracket selection to line SRAM write | fixed, at most 15 | 11 at every write pin, routed | `runs/route-1.rst` |
| standard cells (planned about 31,000) | nearest, depth 8 to 16 | 28,876 without buffers (36,182 with), depth 8 | `runs/placement-2.rst` |
| clk_core setup, slow corner, placed | no worse than -0.42 ns | -0.315 ns, TNS -8.2 ns | `runs/placement-2.rst`, 7c19a8c |
| setup and hold, every mode and corner, sign-off | no negative slack | setup -0.352 ns (func, slow), hold +0.021 ns | `runs/route-1.rst` |
| slew, capacitance, clock-pin slew | Liberty, SDC, 150 ps | 31 slew and 22 capacitance misses; clock pins up to 309 ps | `runs/route-1.rst` |
| interpolation stage spread, routed | at most 2.08 ns | 3.25 ns | `runs/route-1.rst` |
| fanout after routing | at most 24 sinks a functional flop | 73 (134 flops over); 24 at placement with the later fix | `runs/route-1.rst`, `runs/fanout-2.rst` |
| static IR drop | within 3% per rail | 0.08% (fed at the TopMetal1 pins) | `runs/route-1.rst` |
| power, sustained workload | recorded | 39.2 mW | `runs/route-1.rst` |
| outline | near 1.6:1 at 52% starting utilization | core 2,113.9 x 1,323.0 um, 1.598, 53.1% | `runs/placement-2.rst` |
| layers | Metal2 to Metal5 signals, TopMetal1 supply, no TopMetal2 | met, routed and in the GDS | `runs/route-1.rst` |
| scan | eight chains, seven clk_core and one pclk | 760 to 761 flops each, 247 on pclk; shift simulation passes | `runs/route-1.rst` |
| router DRC and antennas | none | none | `runs/route-1.rst` |
| DRC, LVS, gate-level simulation, equivalence | pass | not run yet | |
| sign-off at every corner and mode | SIGNOFF PASS | not reached | |

## Status

The design is one flat level, so flat timing across levels does not apply.

Closed: the specification, interface, review table and integration notes;
the RTL at full size, frozen at commit 197cddb; the reference model and a
self-checking bench of ten runs with mutants and coverage; constraints for
modes `func` and `shift`; the flow through placement on the designed
floorplan, with scan stitching and register cloning; the clock tree, routing,
ECO, fill and GDS stages and a `make signoff` target; the project's own checks
(scan shift, latency, stage balance, fanout, layout, four-state), each seen to
fail on a planted fault; the hand-off views target.

Open, listed in `signoff/pending` with their figures:

- setup at the slow corner in sign-off (-0.352 ns) and the slew and
  capacitance misses, on long nets from the core's configuration registers;
  the ECO still repairs against the flow's own parasitics;
- clock-pin slew at the typical corner on 56 leaf pins;
- the interpolation stage spread (3.25 ns routed against 2.08 ns): one
  restructuring of the back stages was tried, and the division stages set the
  top; the next attempt is to shorten the division steps themselves;
- routed fanout: the cloning fix meets 24 sinks at placement but costs setup
  on the walker's path and has not been carried through routing;
- a whole sign-off run (drc, lvs, gatesim, equiv, rtl, faults, record) has
  not been run on a routed database.

## Using it

Tools the project needs, all on the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with its slang front
end, OpenROAD, Verilator, Icarus Verilog and KLayout.

The test command, which CI runs:

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants), the
flow through global placement, the early sign-off run on the placed database,
the placed-design check and the four-state reset check.

Other targets: `make synth`, `make floorplan`, `make place`,
`make check-placed`, `make four-state`, `make cts`, `make route`, `make gds`,
`make signoff` (the whole flow, sign-off and the own checks) and `make views`
(GDS, LEF, Liberty at slow and fast, netlist, SPEF and SDC for the hand-off). The build folder `build/` is created
on demand; a link to a cache folder may stand in its place.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level bench |
| `flow/` | ORFS settings, constraints and Tcl hooks |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/` | the four-state bench, planted faults for the own checks |
| `runs/` | run records, run table and layout pictures |
