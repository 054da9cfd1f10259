# Pool-HMR

Pool-HMR is the four-head height-map resampler of an inline 3D inspection
ASIC. Four AXI4-Stream camera heads deliver calibrated points; each head's
profile is put in X order by a sort window and parked in half of that head's
512x64 sort-buffer SRAM. A merge network and a column walker bracket every
column of a 2,048-column grid, an 11-stage pipeline interpolates, scales and
saturates each height, and two 512x64 line SRAMs feed a 64-bit AXI4-Stream
line output. Configuration and counters sit behind APB, and the block tests
its six SRAMs at speed when software asks. The block is one flat hard macro
on IHP SG13G2 at 120 MHz, built with OpenROAD-flow-scripts and our own Tcl
hooks.

![Routed Pool-HMR, release 1.6](runs/release-1.6.png)

Release 1.6 is commit fc661e5. Its layout comes from one build from an
empty folder: a fresh clone of f2ff174 ran `make release`, which runs the
flow to GDS, writes the hand-off views and checks them, and runs `signoff
run --release`, the project's own checks, sign-off's rtl check on the
synthesized netlist and the mutant proofs. The clone was then
fast-forwarded to fc661e5, which adds the record run's figures of the same
layout in `runs/signoff.csv` and changes no flow input, and `make release`
ran again on the built stages (`runs/release-1.6.rst`). Sign-off gives
**SIGNOFF PASS** with the release bars (31 checks, planted faults 10 of
10), every target of the specification is met, and every own check
passes.

Earlier releases are superseded, and their commits are unchanged: 1.4
(84f14b6), 1.3 (8850949), 1.2 (82bfee9), 1.1 (5106776) and 1.0 (ec884ed).

## Targets and results

Every figure in this table comes from the release build of fc661e5
(`runs/release-1.6.rst`).

| target | limit | measured |
|---|---|---|
| function, bit-exact against the reference model | every bench run passes | 12 of 12 runs pass, on RTL and both netlists, including `bist` (refused starts, resets during a test, a passing and a comparator-check test, profiles after) and the configuration handshake around both resets |
| throughput, cycles per profile (1,024 points onto 2,048 columns) | at most 3,200 | 3,079 |
| mutants | 85% of 30 and 70% of 20 in control logic | 30 of 30 (two more proved equivalent), 17 of 20; the three survivors are proved equivalent by `make formal` |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches (the idle state's else arm of `mem_bist` unreached) |
| latency, bracket selection to line SRAM write | fixed, at most 15 | 11 at every write pin, routed |
| standard cells (planned about 31,000) | nearest, depth 8 to 16 | 32,451 without buffers (40,444 in all), depth 8 |
| setup and hold, every mode and corner, sign-off | no negative slack | setup +0.052 ns (0.05193, func, slow), hold +0.050 ns (0.05029, fast) |
| slew, capacitance, fanout, port buffers | Liberty and the library's fanout of 8 | no miss |
| clock-pin slew at typical, port skew | 150 ps, 0.5 ns | 130.0 ps, 0.405 ns |
| interpolation stage spread, routed | at most 2.08 ns | 1.938 ns |
| fanout after routing | at most 24 sinks a functional flop | 24 |
| static IR drop | within 3% per rail | 0.119% (VSS) and 0.095% (VDD) on the sustained workload, 0.122% (VSS) and 0.112% (VDD) while a memory test runs (fed at the TopMetal1 pins) |
| power, sustained workload | recorded | 45.81 mW, typical corner |
| power while the memory test runs (`signoff/pool_hmr_bist.toml`) | recorded | 62.67 mW (17.58 mW of it in the SRAMs), typical corner |
| planted SRAM faults (`make bist-faults`) | exactly the faulty SRAMs fail, at the predicted first read | pass: stuck bits in head SRAMs 1 and 3, a bridge in line SRAM 0, an address fault in line SRAM 1; no fault planted: all pass |
| bench time, all twelve runs | 40 s together | 22.7 s (the Verilator walltimes of sign-off's twelve runs, summed) |
| outline (goal in the locked limits) | die at most 2,902,900 um2, near 1.6:1, 52% starting utilization | die 2,145.12 x 1,353.24 um = 2,902,862 um2; core 2,125.92 x 1,330.56 um, 1.598; the goals check passes |
| layers | Metal2 to Metal5 signals, TopMetal1 supply, no TopMetal2 | met, routed and in the GDS |
| scan | eight chains, seven clk_core and one pclk | 842 or 843 flops each, 256 on pclk; shift simulation passes |
| DRC, LVS, antennas, routing | none | none (DRC without the kit's density rules) |
| gate-level simulation, equivalence, rtl | pass | pass; the rtl check 6 of 6 items on the final and on the synthesized netlist |
| crossings, with the memory test's handshake and results listed | pass | 15 of 15 on the final layout |
| hand-off views | consistent, models within 50 ps of flat timing | view check passes, models within 29 ps |
| ECO estimate against sign-off (milestone target) | within 50 ps on the 100 worst endpoints | last round within 8 ps (setup) and 4 ps (hold), 100 of 100 each |
| sign-off at every corner and mode | SIGNOFF PASS | SIGNOFF PASS with `--release` (31 checks) |

The memory test takes 20,486 `clk_core` cycles from the accepted start to
the acknowledge, 170.7 us at 120 MHz.

## Status

The design is one flat level, so flat timing across levels does not apply.

The project holds the specification, the interface, the design review
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`, from the release build); the RTL,
frozen at commit eadf77a with the changes the specification lists since
(the memory test, and the configuration handshake around a core reset);
the reference model and a self-checking bench of twelve runs, with
coverage, mutants and SymbiYosys proofs of the three surviving mutants
(`make formal`); constraints for modes `func` and `shift`; the flow to GDS
with scan stitching, register cloning, clock leaves buffered across the
SRAM strips, resistance-aware global routing, three ECO rounds on
sign-off's parasitics, a stage that copies any clock-tree driver with more
than eight loads, fill cells and GDS; the project's own checks, each seen
to fail on a planted fault; and hand-off views with a stand-alone SDC per
mode and corner and their own check.

Open:

- The estimate of an ECO round that makes larger changes still misses its
  result. In the release build the first round lies up to 438 ps (setup)
  from the extraction of its result, 63 of the 100 worst setup endpoints
  within 50 ps, and the second round up to 74 ps, 92 of 100 within 50 ps.
  An unchanged net keeps or loses its coupling to a rewired neighbour as
  the detailed router decides, nearly all or nothing; every estimate tried
  before detailed routing missed on some endpoints, by 54 ps at best
  (`runs/eco-correlation.rst`). The own check holds only the last round,
  which passes because that round's change is small; a layout that needed
  a large last round would miss it again. The second round starts from the
  first round's extraction, and the third from the second's, so no limit
  holds the first two rounds' figures.
- Margins are thin: setup +0.052 ns at the slow corner, hold +0.050 ns at
  the fast one, the flow's own margins (0.05 ns each).
- The ECO removes no buffer and swaps no pin: inside the incremental
  global-routing session these stopped the router (GRT-0703)
  (`runs/clean-checkout.rst`). It leaves clock nets to the tree, and a
  stage of its own copies any clock-tree driver over the fanout limit of
  eight after the rounds; in the release build it found none.
- The GDS carries no metal fill and sign-off's DRC ran without the kit's
  density rules; the chip's fill and DRC must cover the macro.
- The bench's random stimulus depends on the simulator's order of events:
  several processes draw from one `$urandom` stream in the same time step,
  so a change of scheduling reshuffles a seed's stimulus. Every run is
  still self-checking against the model.
- The bench runs at the sort-window depth of 8 only; sign-off allows no
  parameter override in the bench, so depth 16 was run only by a local
  change of the default, for the configuration handshake's cases.
- The ECO's timing repair works to a flow-only 6.8 ns budget into every
  interpolation stage register, so that the stage spread holds; sign-off's
  constraints are unchanged.
- The starting-utilization check measures as the outline was sized (mapped
  cells and SRAMs, 53.1%); with the flow's tie cells, one per tied pin, it
  is 54.3%, over the 54% limit that the old measure used (`make
  check-placed` on the record build, whose placement equals the release
  build's).
- Why holding the `scan_en` port in functional mode made sign-off's rtl
  check leave registers unpaired is inferred from the runs, not from the
  check's source (`runs/rtl-final.rst`). The configuration holds the scan
  multiplexers that the flow inserts instead.

## Using it

Tools the project needs, all on the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with its slang front
end, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
SymbiYosys with Yices.

The test command, which CI runs:

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage,
mutants), the
flow through global placement, the early sign-off run on the placed database,
the placed-design check, the four-state reset check and the memory test
against planted SRAM faults (`make bist-faults`).

Other targets: `make synth`, `make floorplan`, `make place`,
`make check-placed`, `make four-state`, `make cts`, `make route`, `make gds`,
`make bist-faults`, `make signoff` (the whole flow, sign-off, power and IR
while a memory test runs (`signoff/pool_hmr_bist.toml`) and the own checks;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), `make release` (the
flow, views and view check, sign-off with `--release`, own checks, mutant
proof; it compares with `runs/signoff.csv` and cannot renew it),
`make rtl-synthesized`, `make formal` (the sort window's mutant proof),
`make views` (GDS, LEF, Liberty at slow and fast, netlists, SPEF, SDC per
mode and corner, clock insertion table) and `make view-check`. The build folder `build/` is created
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
| `formal/` | the sort window's mutant proof (SymbiYosys) |
| `runs/` | run records, run table and layout pictures |

Scripts outside the build and CI, kept with the run records that used them.
Each ran on the databases of the commit named and is not part of any
make target:

| script | run record | ran on the build of |
|---|---|---|
| `scripts/eco_measure.tcl`, `scripts/coupling_kept.py` | `runs/eco-correlation.rst` | release 1.0 (ec884ed) and release 1.1 (5106776) |
| `scripts/wire_shapes.tcl`, `scripts/guide_coverage.py` (with `flow/spef_merge.py --kept-pairs`) | `runs/eco-correlation.rst` | release 1.1 (5106776), at commit 1043157 |
| `scripts/fold_clones.tcl` | `runs/bist-5.rst`, `runs/rtl-final.rst` | release 1.3 (8850949) |
| `scripts/bist_image.tcl` | `runs/bist-6.rst` | the bist-6 layout, release 1.3 (8850949) |
| `scripts/rtl_check_db.sh`, `scripts/rtl_variants.tcl`, `scripts/rtl_damage.tcl` | `runs/rtl-final.rst` | release 1.3 (8850949), at commit 84f14b6 |
| `scripts/layout_image.tcl` | every release record | the release named, for its picture |
