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

![Routed Pool-HMR](runs/route-2.png)

The design is **not signed off**. See Status below.

## Targets and results

Figures name the run record in `runs/` and the commit that made them.

| target | limit | measured | run |
|---|---|---|---|
| function, bit-exact against the reference model | every bench run passes | 10 of 10 runs pass | `runs/bench-1.rst`; CI run at 7c19a8c |
| throughput, cycles per profile (1,024 points onto 2,048 columns) | at most 3,200 | 3,079 | workload run; CI run at 7c19a8c |
| mutants | 26 of 30 and 14 of 20 | 26 of 30, 19 of 20 | `runs/bench-1.rst` |
| coverage | 90% of lines and branches | 100% and 100% | `runs/bench-1.rst` |
| latency, bracket selection to line SRAM write | fixed, at most 15 | 11 at every write pin, routed | `runs/route-2.rst` |
| standard cells (planned about 31,000) | nearest, depth 8 to 16 | 28,876 without buffers (36,182 with), depth 8 | `runs/placement-2.rst` |
| clk_core setup, slow corner, placed | no worse than -0.42 ns | -0.315 ns, TNS -8.2 ns | `runs/placement-2.rst`, 7c19a8c |
| setup and hold, every mode and corner, sign-off | no negative slack | setup -0.488 ns (func, slow), hold -0.119 ns (fast, one endpoint) | `runs/route-2.rst`, 8e4380f |
| slew, capacitance, clock-pin slew | Liberty, SDC, 150 ps | 4 slew, 12 capacitance, 1 fanout miss; clock pins up to 286 ps | `runs/route-2.rst` |
| interpolation stage spread, routed | at most 2.08 ns | 2.79 ns | `runs/route-2.rst` |
| fanout after routing | at most 24 sinks a functional flop | 24 | `runs/route-2.rst` |
| static IR drop | within 3% per rail | 0.07% (fed at the TopMetal1 pins) | `runs/route-2.rst` |
| power, sustained workload | recorded | 44.1 mW | `runs/route-2.rst` |
| outline | near 1.6:1 at 52% starting utilization | core 2,113.9 x 1,323.0 um, 1.598, 53.1% | `runs/placement-2.rst` |
| layers | Metal2 to Metal5 signals, TopMetal1 supply, no TopMetal2 | met, routed and in the GDS | `runs/route-2.rst` |
| scan | eight chains, seven clk_core and one pclk | 781 to 782 flops each, 247 on pclk; shift simulation passes | `runs/route-2.rst` |
| DRC, LVS, antennas, routing | none | none | `runs/route-2.rst` |
| gate-level simulation, equivalence | pass | pass; rtl check fails (3,041 registers reported) | `runs/route-2.rst` |
| sign-off at every corner and mode | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks, electrical, rtl, faults, record | `runs/route-2.rst`, 8e4380f |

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

Open, listed in `signoff/pending` with their figures (whole run of
`runs/route-2.rst`):

- setup at the slow corner in sign-off (-0.488 ns, 65 endpoints) and one hold
  miss at the fast corner, the slew, capacitance and fanout misses, port skew
  (0.507 ns against 0.5) and clock-pin slew at the typical corner; the ECO
  still repairs against the flow's nominal parasitics;
- the interpolation stage spread (2.79 ns routed against 2.08 ns): one
  restructuring of the back stages was tried, and the division stages set the
  top; the next attempt is to shorten the division steps themselves;
- the rtl check, which reports 3,041 registers different while equivalence
  and gate-level simulation pass;
- the fault of the stage balance check, which cannot be judged while the
  check fails, and runs/signoff.csv, not yet recorded.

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
