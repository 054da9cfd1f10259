Second routed pass and the first whole sign-off run
===================================================

Run: ``make signoff`` at commit 8e4380f (RTL of freeze commit 197cddb, the
fanout cloning of commit 7cd7efd), 8 threads, 62 minutes in all, of which
sign-off took about 26 (DRC about 24). Picture: ``route-2.png``.

Flow stages:

=========================== ==================================================
stage                       result
=========================== ==================================================
clock tree                  register latency 2.71 to 3.12 ns, SRAM clocks
                            0.51 to 0.62 ns ahead of the register mean
global route                no overflow; setup -1.04 ns before the second
                            repair round, -0.38 ns after
detailed route              0 DRC, 0 antenna violations
ECO                         setup -0.63 to +0.012 ns, hold -0.050 to +0.050
                            ns (flow's nominal RC), 150 cells added
final report                setup +0.040 ns, hold +0.025 ns, 59.1% utilization
=========================== ==================================================

Sign-off verdict: SIGNOFF FAIL. Passed: lock, design, bench, coverage,
mutants, gatesim, size, equiv, structure, crossings, placement, macros,
grid, routing, antenna, power (44.1 mW), ir (0.07%), drc, lvs, corners,
parasitics, sdc, constrained, exceptions, goals. Failed:

::

  slack       setup/func/slow -0.488 ns, u_core_regs.shadow[1] to u_window1.closing, 65 endpoints
              hold/func/fast -0.119 ns, scan_in[3] to a merge FIFO flop's SCD, 1 endpoint
  clocks      port_skew/func/slow 0.507 ns (at most 0.5); slew at typical 286 ps on 63 pins
  electrical  4 slew, 12 capacitance (worst 319.6 fF), 1 fanout (16 of 8), 11 ports without a buffer
  rtl         3,041 of 5,507 registers and 128 SRAM inputs reported different from the RTL
  faults      stage_late_launch: the stage balance check fails without the fault
  record      runs/signoff.csv has no row

Own checks on the same database: scan shift pass (781/782/781/782/781/782/
782/247), latency L = 11 pass, fanout pass (24 at most), layout and no
TopMetal2 pass, four-state pass; stage balance FAIL, 2.786 ns (stage 11 at
10.570 ns, stage 8 at 7.784 ns, sign-off's slow SPEF).

Against the first pass the fanout target is now met and DRC, LVS, gate-level
simulation and equivalence pass, while setup moved from -0.35 to -0.49 ns.
The flow's ECO times on nominal RC where sign-off uses 1.12 times the
capacitance at the slow corner, and ``repair_design`` judges wire length by a
straight line, so nets that route around the 784 um SRAM strips stay
under-driven. The next ECO should read sign-off's SPEF per corner. The rtl
miss needs its ``points.txt`` read: equivalence with the synthesized netlist
and gate-level simulation both pass, so the difference lies between the RTL
as sign-off reads it and synthesis.
