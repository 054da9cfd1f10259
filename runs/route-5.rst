Fifth routed pass: SIGNOFF PASS from a clean checkout
=====================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh worktree of commit
d0e995a with an empty build folder, 8 threads, 1 h 44 min from synthesis to
the last own check (exit status 0). RTL of commit eadf77a. Picture:
``route-5.png``.

Against ``route-4.rst`` only the ECO changed (``clean-checkout.rst`` gives
why): its edits stay inside the incremental global-routing session but remove
no buffer and swap no pin, the nets that need new wires are found by their
pin sets, and the stage fails on any signal net without a wire. Synthesis,
placement, clock tree and routing were identical to the clean build of
bec5233 (same checksums of ``3_3_place_gp``, ``4_cts`` and ``5_route``).

=========================== ==================================================
stage                       result
=========================== ==================================================
detailed route              0 violations, 0 antenna violations
ECO round 1                 start setup -1.229 ns (slow), hold -0.029 ns
                            (slow) and -0.065 ns (fast) on extracted wires;
                            51 slew and 1 capacitance miss at 0.8 of the
                            limits, 1 net over fanout 8, 1 clock leaf with
                            slow edges; 8 long-wire, 2 fanout and 5 clock
                            leaf buffers; after repair +0.060 ns by the
                            ECO's own estimate; 323 cells, 766 nets rewired;
                            every signal net has a wire
ECO round 2                 start setup -0.368 ns; 15 cells resized, 2 hold
                            buffers; after repair +0.051 ns by estimate
=========================== ==================================================

Sign-off verdict: **SIGNOFF PASS** (30 checks passed; frozen, rebuilt and
levels not applicable; record written by this run into ``signoff.csv``).

::

  slack       setup +0.087 ns (func, slow: u_ingress3.out_beat[13] clone to
              u_buffer3.write_data[22]); hold +0.039 ns (fast, line_tdata[10]
              output), +0.045 ns (fast, a register into SRAM A_DIN);
              shift setup +21.55 ns
  clocks      clock-pin slew at typical 129.3 ps (at most 150); port skew
              0.341 ns (at most 0.5); register latency 2.778 ns mean, slow
  electrical  no slew, capacitance or fanout miss; worst SRAM A_DIN slew
              0.537 ns (at most 0.595), A_DOUT load 61.0 fF (at most 64);
              every switching port buffered
  power       45.06 mW on the sustained workload (clock tree 24.1 mW)
  ir          0.073% on VDD, 0.072% on VSS
  drc, lvs    0 violations (density not checked by sign-off); 134,744
              instances, 46,105 nets and 376 ports compared
  rtl         7 of 7 items (4 of 19,275 points rest on random cycles:
              u_walker.g_left[*].point_x[19])
  mutants     100% of all, 95% of control; the control survivor is
              u_window1.not_above[0] stuck at 1 in mode_evict
  faults      8 of 8 planted faults caught
  size        30,822 cells without buffers and ties, 38,291 in all; 5,510
              registers
  area        die 2,145.12 x 1,353.24 um (2,902,862 um2), core 2,125.92 x
              1,330.56 um (2,828,664 um2), cells 788,970 um2, 59.7% final

Own checks on the same database, all pass: scan shift (eight chains of 785,
785, 785, 785, 785, 785, 786 and 247 flops), latency L = 11 at every write
pin, stage balance 1.478 ns (stage 5 at 8.867 ns, stage 10 at 7.390 ns;
limit 2.08), fanout 24 at most, layout (utilization, aspect, macros, halos,
pins, grid, chains, clock gates; signals up to Metal5, no TopMetal2 in the
GDS), four-state. The SDC sets no clock-path transition limit, so the own
clock-slew measure does not apply (sign-off's clock slew is above). Sign-off's
rtl check on the synthesized netlist also passes (6 of 6).

Margins stay thin: setup +0.087 ns at the slow corner and hold +0.039 ns at
the fast one. The ECO's own estimate after round 1 (+0.060 ns) was 0.43 ns
better than its measure on extracted wires at the start of round 2.
