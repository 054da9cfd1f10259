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

![Routed Pool-HMR, release 1.4](runs/release-1.4.png)

Release 1.5 mends the configuration handshake: an `UPDATE` written while
the core is held in reset now stays pending (`UPDATE_PENDING` high,
configuration writes refused) until its copy lands after the reset (commit
42204f8, bench case in `resets_core`, 9b59b4a). Every flow stage ran again
on it, and a stage after the ECO rounds now copies a clock-tree driver
with more than eight loads (`flow/clock_copies.tcl`, 2363c07). The record
run `make signoff SIGNOFF_FLAGS=--record` on the layout of 2363c07 gives
**SIGNOFF PASS** (30 checks, planted faults 9 of 9 included), the
memory-test power and IR pass (62.24 mW), and all seven own checks pass
(stage spread 1.917 ns, ECO estimate within 24 ps) (`runs/release-1.5.rst`). Setup slack is +0.054 ns and hold slack
+0.050 ns. That layout was built in steps, not by one make from an
empty folder: the flow ran from empty folders to the ECO rounds, and the
clock-copy stage ran on the rounds' databases of that run. No `make
release` build of release 1.5 has been made, so its hand-off views were
not written or checked, and sign-off did not run with `--release`. That
build is the open item in `signoff/pending` (`release_1_5`). Until it
passes, release 1.4 is the last release with checked hand-off views, and
its RTL loses such an `UPDATE` (see Open).

Release 1.4 is commit 84f14b6. It is the
design of release 1.3, with the at-speed memory test of the six SRAMs
reached through APB, and differs from it only in how sign-off holds
functional mode: the hold names the scan multiplexers that the flow inserts
(`sg13g2_sdf*/SCE` at 0) instead of the `scan_en` port, which the RTL's own
clock gates also read (`runs/rtl-final.rst`). Its layout is release 1.3's
byte for byte. One `make release` in a fresh clone of 84f14b6, with an
empty build folder, ran the flow to GDS, the hand-off views and their
check, `signoff run --release`, the project's own checks, sign-off's rtl
check on the synthesized netlist and the mutant proofs
(`runs/release-1.4.rst`). Sign-off gives **SIGNOFF PASS** with the release
bars, every target of the specification is met, and every own check
passes. Release 1.3 (8850949) is superseded: its build failed sign-off's
rtl check alone. Release 1.2 (82bfee9), the last without the memory test,
and releases 1.0 (ec884ed) and 1.1 (5106776) are superseded; their commits
are unchanged.

## Targets and results

Figures in this table come from the release build of 84f14b6, release 1.4
(`runs/release-1.4.rst`), with release 1.2's in brackets where they
differ. `runs/signoff.csv` now holds the figures of release 1.5's record
run on 2363c07 (setup +0.054 ns, hold +0.050 ns, 45.77 mW, IR 0.084%,
standard cells 830,398 um2; `runs/release-1.5.rst`).

| target | limit | measured |
|---|---|---|
| function, bit-exact against the reference model | every bench run passes | 12 of 12 runs pass, on RTL and both netlists, including `bist` (refused starts, resets during a test, a passing and a comparator-check test, profiles after) |
| throughput, cycles per profile (1,024 points onto 2,048 columns) | at most 3,200 | 3,079 |
| mutants | 85% of 30 and 70% of 20 in control logic | 30 of 30 (two more proved equivalent), 17 of 20; the three survivors are proved equivalent by `make formal` |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches (the idle state's else arm of `mem_bist` unreached) |
| latency, bracket selection to line SRAM write | fixed, at most 15 | 11 at every write pin, routed |
| standard cells (planned about 31,000) | nearest, depth 8 to 16 | 32,414 without buffers and ties (40,499 in all), depth 8 (30,822 without the memory test) |
| setup and hold, every mode and corner, sign-off | no negative slack | setup +0.110 ns (func, slow), hold +0.050 ns (0.0495, fast) (+0.083, +0.050) |
| slew, capacitance, fanout, port buffers | Liberty and the library's fanout of 8 | no miss |
| clock-pin slew at typical, port skew | 150 ps, 0.5 ns | 121.7 ps, 0.418 ns (128.4 ps, 0.347 ns) |
| interpolation stage spread, routed | at most 2.08 ns | 1.636 ns (1.466) |
| fanout after routing | at most 24 sinks a functional flop | 24 |
| static IR drop | within 3% per rail | 0.107% on the sustained workload, 0.108% (VSS) and 0.079% (VDD) while a memory test runs (fed at the TopMetal1 pins) |
| power, sustained workload | recorded | 46.17 mW (45.07) |
| power while the memory test runs (`signoff/pool_hmr_bist.toml`) | recorded | 62.91 mW (17.58 mW of it in the SRAMs), typical corner |
| planted SRAM faults (`make bist-faults`) | exactly the faulty SRAMs fail, at the predicted first read | pass: stuck bits in head SRAMs 1 and 3, a bridge in line SRAM 0, an address fault in line SRAM 1; no fault planted: all pass |
| bench time, all twelve runs | 40 s together | 18.8 s (the Verilator walltimes of sign-off's twelve runs, summed, release run) |
| outline (goal in the locked limits) | die at most 2,902,900 um2, near 1.6:1, 52% starting utilization | die 2,145.12 x 1,353.24 um = 2,902,862 um2; core 2,125.92 x 1,330.56 um, 1.598; frozen since release 1.2; the goals check passes |
| layers | Metal2 to Metal5 signals, TopMetal1 supply, no TopMetal2 | met, routed and in the GDS |
| scan | eight chains, seven clk_core and one pclk | 841 or 842 flops each, 255 on pclk; shift simulation passes |
| DRC, LVS, antennas, routing | none | none (DRC without the kit's density rules) |
| gate-level simulation, equivalence, rtl | pass | pass; the rtl check on the final netlist 6 of 6 items |
| crossings, with the memory test's handshake and results listed | pass | 15 of 15 on the final layout |
| hand-off views | consistent, models within 50 ps of flat timing | view check passes, models within 24 ps (36) |
| ECO estimate against sign-off (milestone target) | within 50 ps on the 100 worst endpoints | last round within 9 ps (setup) and 3 ps (hold), 100 of 100 each |
| sign-off at every corner and mode | SIGNOFF PASS | SIGNOFF PASS with `--release` |

The memory test takes 20,486 `clk_core` cycles from the accepted start to
the acknowledge, 170.7 us at 120 MHz. Layout runs: `runs/bist-1.rst` to
`runs/bist-6.rst`.

## Status

The design is one flat level, so flat timing across levels does not apply.

Closed for release 1.2: the specification, interface, review table and
integration notes (`doc/integration.rst`, renewed from the release build);
the RTL at full size, frozen at commit eadf77a (one change after the first
freeze at 197cddb, for the stage balance, and one assertion added later; see
the plan); the reference model and a self-checking bench of eleven runs with
mutants and coverage; constraints for modes `func` and `shift`; the flow to GDS with scan
stitching, register cloning, clock leaves buffered across the SRAM strips,
three ECO rounds on sign-off's parasitics, fill and GDS; the project's own
checks, each seen to fail on a planted fault; hand-off views with a
stand-alone SDC per mode and corner and their own check; `make release`.

Closed for release 1.3 (memory test; the freeze lifted for this change
alone, see the plan): the interface's register map and outcomes, the plan's
section, review rows 22 to 27 (`doc/design_review.rst`), the integration
notes on running the test; the RTL (`rtl/mem_bist.sv`,
`rtl/mem_bist_cmp.sv` and the units they touch); bench run `bist`; the fault
test `make bist-faults`; the mutant proofs of its survivors; flow changes
for the fixed outline, both SRAM clock pins on one net (checked by the
placed-design check, with a planted fault), anchors that place the test's
registers at the SRAM pin edges and in the gap, global-routing reserves and
resistance-aware global routing, and two ECO changes (a buffer beside an
SRAM pin that a detour leaves over its slew limit, and the stage budget);
the bench's time (18.4 s for twelve runs); a routed layout with power and IR
while the test runs (`runs/bist-6.rst`), which passes every sign-off check
once the rtl check holds the scan multiplexers (release 1.4).

Closed for release 1.4: sign-off's rtl check on the final netlist. The
project's configuration held the `scan_en` port in functional mode, which
also fixed the test enable of the RTL's own clock gates; the check then left
the memory test's merged registers and the flow's register clones without
partners. It now holds the scan multiplexers that the flow inserts
(`sg13g2_sdf*/SCE`), and the final netlist passes 6 of 6 items; a damaged
netlist still fails (`runs/rtl-final.rst`). The record run and the release
build (`runs/release-1.4.rst`) pass sign-off with no open item.

On main after release 1.4: the handshake mend above, with the bench
case that fails on the old RTL (nine errors: `UPDATE_PENDING` 0, the later
write accepted, STATUS stuck at 0x28, no line) and passes on the new; the
twelve bench runs, coverage and mutants pass on it (30 of 30 and 17 of 20,
the same three survivors, which `make formal` proves equivalent); the
four-state check and `make bist-faults` pass. The interface and the
specification state six cases more exactly (counter read against a late
core reset, `UPDATE_PENDING` while the dirty flag holds the automatic copy,
`CONFIG_LOADED` around a copy, results after a refused memory-test start, a
half closed by an empty profile, beats discarded when a disable lands).
A stage after the ECO rounds copies a clock-tree driver that has more than
eight loads (`flow/clock_copies.tcl`).

Findings of the review of the route-5 layout (`doc/design_review.rst`,
rows 17 to 21):

- Configuration with points in flight: fixed. Assertion `a_shadow_stable`
  runs in every bench run, and the run `update_drain` completes an `UPDATE`
  in every cycle of the line start and of the pipeline drain. Neither found
  a fault; the assertion fires on a copy that ignores `core_idle`.
- The surviving control mutant: proved equivalent by SymbiYosys
  (`make formal`, `runs/mutant-proof.rst`); sign-off's own proof now
  finishes on it too.
- ECO estimate against sign-off: fixed in release 1.2. The first round's
  worst endpoint lies 130 ps from its extraction instead of 430 ps (release
  1.0); rounds read the SDC again on extracted wires, so that port budgets
  count from the register sign-off picks; and a third round, which starts
  from the closed layout of the second and changes few nets (3 cells, 6 nets
  in release 1.2), decides the layout last. Its estimate lies within 2 ps of
  sign-off's timing on the 100 worst setup and the 100 worst hold
  endpoints (`runs/eco-correlation.rst`). This fixes the flow, not the
  estimate itself: see Open.
- The hand-off SDC read the sign-off tool's helper file: fixed, the SDC
  stands alone.
- Views unchecked: fixed, `make view-check`.

Open:

- Release 1.5 has passed sign-off in its record run, but no `make
  release` build from an empty folder has been made of it
  (`signoff/pending`, row `release_1_5`). Release 1.4, the last release
  with checked hand-off views, carries the old handshake: an `UPDATE` written while
  `CORE_RESET` reads 1 clears the dirty flag but requests nothing, so a
  configuration write before the core leaves reset is accepted and no copy
  follows until another `UPDATE`. Software on release 1.4 should write no
  configuration register between such an `UPDATE` and the reset's end.
- The estimate of an ECO round that makes larger changes still misses its
  result: the second round (21 cells, 52 nets) lies up to 63 ps from the
  extraction of its result (`u_merge.rd_req[3]` and its clone, 98 of the
  100 worst setup endpoints within 50 ps). An unchanged net keeps or loses
  its coupling to a rewired neighbour as the detailed router decides, nearly
  all or nothing; every estimate tried before detailed routing (placement,
  global routes, extraction with that coupling dropped, kept or kept in
  part, and coupling kept where the new global routes cover the old wire)
  missed on some endpoints, by 54 ps at best (`runs/eco-correlation.rst`). The own check holds only the last
  round, which passes because that round's change is small; a layout that
  needed a large last round would miss it again.
- The first ECO round's own estimate lies up to 289 ps from the extraction
  of its result (43 of the 100 worst setup endpoints within 50 ps; 24 of the
  57 others are recovery checks on the reset tree). The second round starts
  from that extraction, so no limit holds the first round's figure.
- Margins are thin: setup +0.110 ns at the slow corner (+0.083 ns in release
  1.2), hold +0.050 ns at the fast one, the flow's own hold margin.
- Every ECO round finds four clock-buffer inputs at 0.75 to 0.76 ns, over
  the flow constraints' 0.75 ns transition limit at the slow corner, and
  leaves them, since its repairs leave clock pins to the tree; sign-off
  holds Liberty's limits and the clock-pin slew of 150 ps at typical, both
  met. Each round therefore runs its design repair even on a closed layout.
- The ECO removes no buffer and swaps no pin: inside the incremental
  global-routing session these stopped the router (GRT-0703)
  (`runs/clean-checkout.rst`).
- The GDS carries no metal fill and sign-off's DRC ran without the kit's
  density rules; the chip's fill and DRC must cover the macro.
- Global routing runs resistance-aware, without which the clock roots
  detoured round the SRAM strips (`runs/bist-5.rst`).
- The bench's random stimulus depends on the simulator's order of events:
  several processes draw from one `$urandom` stream in the same time step,
  so a change of scheduling reshuffles a seed's stimulus (seen in
  `resets_both` when the APB call was rewritten for speed; every check still
  passed). Every run is still self-checking against the model.
- The ECO's timing repair works to a flow-only 6.8 ns budget into every
  interpolation stage register, so that the stage spread holds; sign-off's
  constraints are unchanged.
- The starting-utilization check now measures as the outline was sized
  (mapped cells and SRAMs, 53.2%); with the flow's 4,180 tie cells, one per
  tied pin, it is 54.3%, which the old measure would have failed by 0.3%.
- Why the old hold (the `scan_en` port) made the rtl check leave registers
  unpaired is inferred from the runs, not from the check's source: among the
  registers left are the memory test's, behind a clock gate whose
  functional enable opens only after a synchronized start request
  (`runs/rtl-final.rst`). The same hold passed
  on the layouts from route-3 to release 1.2; those netlists were not run
  again under the new hold. Route-2's netlist, which failed under the old
  hold (`runs/rtl-clones.rst`), passes under the new one.
- `make rtl-synthesized` runs the rtl check on the synthesized netlist as
  well, with no hold, in `make signoff` and `make release`.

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
