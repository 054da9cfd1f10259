First routed pass and a partial sign-off
========================================

The flow scripts of commit d8f5a8b, with the fanout script as it stood before
commit 7cd7efd (buffers counted, inverters not) and the RTL of freeze commit
197cddb, took the design through the clock tree, routing, the scripted ECO,
fill and GDS on 8 threads. Picture: ``route-1.png``.

From the flow (``6_report``, slow corner, the flow's own parasitics):

::

  ECO start, slow corner: setup 0.096 ns, hold 0.058 ns
  ECO start, fast corner: setup 1.570 ns, hold -0.051 ns
  ECO: 112 cells added, 227 nets touched, 115 wires removed
  final: setup WNS +0.096 ns, hold WNS +0.047 ns, no router DRC or antenna marker
  41,662 standard cells (fill apart), 1,802 clock buffers, 5,689 repair buffers

Sign-off was then run on that database with ``--only
timing,layout,size,structure,crossings`` (``-j 4``), so drc, lvs, gatesim,
equiv, rtl, power and ir were not judged here:

::

  PASS  size, placement, antenna, grid, parasitics, corners, routing, macros,
        crossings, exceptions, constrained, sdc
  FAIL  structure    26 unread inputs not listed (now listed with the reason)
  FAIL  slack        setup/func/slow -0.352 ns, u_core_regs.shadow[3] to
                     u_merge.g_head[2].read_slot[1]; 28 of 11,718 endpoints
  FAIL  electrical   slew: 31 pins over at slow, worst 4.49 ns (limit 2.51);
                     capacitance: 22 pins over, worst u_apb_regs.gap_limit[18]
                     363 fF (limit 300); 4 SRAM A_DOUT pins over 64 fF at fast;
                     10 scan_in and similar ports meet logic without a buffer
  FAIL  clocks       clock-pin slew at typical 309 ps (limit 150) on 56 of
                     5,570 pins, u_buffer3.write_data[23]
  ERROR power, ir    the power workload was named "test=workload"; the run is
                     named "test=workload,seed=1" (now corrected)
  setup_slack_ns=-0.352  hold_slack_ns=+0.021  wire_length_um=2,086,800

With the workload named right, ``--only power,ir`` on the same database
passed: 39.2 mW over the sustained workload (19.4 mW of it clock, 5.2 mW the
SRAMs), and a static drop of 0.95 mV (0.08%) against 3% per rail. The drop is
fed over all 84 TopMetal1 pin shapes of each rail, so it leaves out the
chip's own grid above them.

The project's own checks on the same database (``scripts/own_checks.sh``):

::

  pass  scan shift: 8 chains of 760/760/761/760/761/760/761/247 flops
  pass  latency: L = 11 (at most 15) at every write pin
  FAIL  stage balance: spread 3.247 ns, stage 11 10.151 ns, stage 8 6.904 ns
  FAIL  fanout: 134 flops over 24 sinks, worst u_interp.stage8_head[0] clone 73
  pass  layout: outline, macros, halos, pins, grid, chains; no TopMetal2
  pass  four state

The flow's timing after the ECO (+0.096 ns) and sign-off's (-0.352 ns) differ
because sign-off extracts afresh with the slow corner's RC scaled up by 12%
and times the worst paths, shadow configuration registers of the core driving
across the die into the merge network, with long unbuffered nets: the same
nets carry the capacitance misses. The next pass needs the ECO to repair
against sign-off's parasitics (``signoff help closing``, ECOs) and the high
fanout fixed at placement (``fanout-2.rst``). The typical-corner clock slew
misses sit on leaf nets of the clock tree and need a tighter leaf slew.
