Runs from a clean checkout
==========================

Runs of ``make signoff SIGNOFF_FLAGS=--record``, each in a fresh worktree
with an empty build folder, 8 threads.

================ ============================================================
commit           result
================ ============================================================
2f9a4b5          Placed differently from the working tree of ``route-4.rst``
                 (the cloning script left its 23-sink clone on
                 u_ingress2.skid_valid instead of u_ingress0.skid_valid), so
                 every later stage differed. Stopped in ECO round 1 with
                 GRT-0703 ("no segment was found in the routing that
                 connects to the pin position") after a pin swap in
                 ``repair_timing`` (setup -0.758 ns at its start).
bec5233          Repeaters of a cloned flop kept in the order found, ECO
                 without pin swaps. Clock tree: 11 leaf buffers, setup
                 +0.109 ns, hold +0.050 ns. Global route: no overflow, setup
                 +0.05 ns, hold -0.01 ns. Detailed route: 0 violations, 0
                 antenna violations. ECO round 1 started at setup -1.229 ns
                 and hold -0.065 ns (fast) on sign-off's parasitics, split 1
                 net over fanout 8 and buffered 1 clock leaf, then stopped
                 again with GRT-0703 in the first iteration of
                 ``repair_timing``, whose moves were sizing and buffering.
676a203          ECO edits made before the incremental global-routing session
                 opens; changed nets found by their pin sets. Placement, clock
                 tree and routed database identical to the bec5233 run's
                 (same checksums of ``3_3_place_gp``, ``4_cts`` and
                 ``5_route``). ECO round 1 from setup -1.229 ns to +0.147 ns
                 by its own count (320 cells, 761 nets touched), round 2 from
                 -0.141 ns to +0.081 ns. Sign-off ran and failed parasitics,
                 routing and lvs: 328 signal nets without any wire, the new
                 nets of round 1. The router, opened after the edits, gave
                 them no guide, and the detailed router left them unrouted
                 without a report. Stopped during drc once these were seen.
================ ============================================================

A third build of bec5233 in another worktree, run to global placement,
gave a database identical to the second run's (same checksum of
``3_3_place_gp.odb``; the synthesized netlists differ only in text), so
placement repeats.

Cause of GRT-0703, read from the router's behaviour: inside an incremental
global-routing session the router follows each netlist edit. Where a buffer
is taken out (``repair_timing``'s unbuffering, or the removal of rebuffer
strings), it joins the routes of the buffer's two nets at the buffer's pins,
and stops with GRT-0703 when such a pin lies inside a segment of the route
rather than at one of its ends. The runs of ``route-2.rst`` and
``route-4.rst`` passed the same stage because no removed buffer met that
case.

Two reworks followed on the routed database of the bec5233 run (identical to
later clean builds up to ``5_route``):

- all edits before the session, then one pin of each touched net connected
  again so that the router takes the net as changed (not committed): detailed
  routing stopped with DRT-0206 on two nets (net15340, net15337) that kept
  a wire not reaching one pin. The script then compared pin counts only, so
  a net that traded one pin for another kept its old wire: the likely cause,
  not traced further;
  the same order, committed as 676a203 with nets judged by their pin sets,
  left the 328 new nets without guides (the row above);
- edits inside the session as before, but with no buffer removal and no pin
  swap in the ECO's repair, nets judged by their pin sets, and the stage made
  to fail on any signal net with two pins or more and no wire (d0e995a). The
  same test, run alone, counted the 328 nets on the 676a203 database and
  none on the database of ``route-4.rst``.
