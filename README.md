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

![Routed Pool-HMR](runs/route-5.png)

One `make signoff` from a clean checkout of commit d0e995a, with an empty
build folder, ran from synthesis to GDS, sign-off and the project's own
checks in 1 h 44 min and gave **SIGNOFF PASS** (`runs/route-5.rst`).

## Targets and results

Figures name the run record in `runs/` and the commit that made them.

| target | limit | measured | run |
|---|---|---|---|
| function, bit-exact against the reference model | every bench run passes | 10 of 10 runs pass | `runs/route-5.rst`, d0e995a |
| throughput, cycles per profile (1,024 points onto 2,048 columns) | at most 3,200 | 3,079 | `runs/route-5.rst` |
| mutants | 85% of 30 and 70% of 20 in control logic | 30 of 30 (one more proved equivalent), 19 of 20 | `runs/route-5.rst` |
| coverage | 90% of lines and branches | 100% and 100% | `runs/route-5.rst` |
| latency, bracket selection to line SRAM write | fixed, at most 15 | 11 at every write pin, routed | `runs/route-5.rst` |
| standard cells (planned about 31,000) | nearest, depth 8 to 16 | 30,822 without buffers and ties (38,291 in all), depth 8 | `runs/route-5.rst` |
| setup and hold, every mode and corner, sign-off | no negative slack | setup +0.087 ns (func, slow), hold +0.039 ns (fast) | `runs/route-5.rst` |
| slew, capacitance, fanout, port buffers | Liberty and the library's fanout of 8 | no miss | `runs/route-5.rst` |
| clock-pin slew at typical, port skew | 150 ps, 0.5 ns | 129.3 ps, 0.341 ns | `runs/route-5.rst` |
| interpolation stage spread, routed | at most 2.08 ns | 1.478 ns | `runs/route-5.rst` |
| fanout after routing | at most 24 sinks a functional flop | 24 | `runs/route-5.rst` |
| static IR drop | within 3% per rail | 0.073% (fed at the TopMetal1 pins) | `runs/route-5.rst` |
| power, sustained workload | recorded | 45.06 mW | `runs/route-5.rst` |
| outline | near 1.6:1 at 52% starting utilization | core 2,125.92 x 1,330.56 um, 1.598, 51.9% by the sizing hook | `runs/route-5.rst` |
| layers | Metal2 to Metal5 signals, TopMetal1 supply, no TopMetal2 | met, routed and in the GDS | `runs/route-5.rst` |
| scan | eight chains, seven clk_core and one pclk | 785 or 786 flops each, 247 on pclk; shift simulation passes | `runs/route-5.rst` |
| DRC, LVS, antennas, routing | none | none | `runs/route-5.rst` |
| gate-level simulation, equivalence, rtl | pass | pass | `runs/route-5.rst` |
| sign-off at every corner and mode | SIGNOFF PASS | SIGNOFF PASS, from a clean checkout | `runs/route-5.rst`, d0e995a |

## Status

The design is one flat level, so flat timing across levels does not apply.

Closed: the specification, interface, review table and integration notes;
the RTL at full size, frozen at commit eadf77a (one change after the first
freeze at 197cddb, for the stage balance; see the plan); the reference model
and a self-checking bench of ten runs with mutants and coverage; constraints
for modes `func` and `shift`; the flow to GDS with scan stitching, register
cloning, clock leaves buffered across the SRAM strips, repair on sign-off's
parasitics in two ECO rounds, fill and GDS; the project's own checks (scan
shift, latency, stage balance, fanout, layout, four-state, and sign-off's rtl
check on the synthesized netlist), each seen to fail on a planted fault;
`runs/signoff.csv`, recorded by the run of `runs/route-5.rst`; one
`make signoff` from a clean checkout to its verdict (`runs/route-5.rst`,
`runs/clean-checkout.rst` for the runs before it); the hand-off views
target. `signoff/pending` lists no open item.

Open:

- Margins are thin: setup +0.087 ns at the slow corner, hold +0.039 ns at
  the fast one (`runs/route-5.rst`). The ECO's estimate after its first
  round was 0.43 ns better than the measure on extracted wires, so the
  second round does most of the closing.
- The ECO removes no buffer and swaps no pin: inside the incremental
  global-routing session these stopped the router (GRT-0703), and edits
  made before the session left new nets unrouted (`runs/clean-checkout.rst`).
- The rtl check on the layout of `runs/route-2.rst` left 190 register clones
  unpaired (`runs/rtl-clones.rst`); on the layouts since it passes.

## Using it

Tools the project needs, all on the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with its slang front
end, OpenROAD, Verilator, Icarus Verilog and KLayout.

The test command, which CI runs:

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage,
mutants), the
flow through global placement, the early sign-off run on the placed database,
the placed-design check and the four-state reset check.

Other targets: `make synth`, `make floorplan`, `make place`,
`make check-placed`, `make four-state`, `make cts`, `make route`, `make gds`,
`make signoff` (the whole flow, sign-off and the own checks;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), `make rtl-synthesized`
and `make views`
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
