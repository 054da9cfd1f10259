Runs from a clean checkout
==========================

Two runs of ``make signoff SIGNOFF_FLAGS=--record``, each in a fresh
worktree with an empty build folder, 8 threads. Neither reached a verdict.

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
================ ============================================================

A third build of bec5233 in another worktree, run to global placement,
gave a database identical to the second run's (same checksum of
``3_3_place_gp.odb``; the synthesized netlists differ only in text), so
placement now repeats. The ECO stage does not yet: it edits the netlist
inside an incremental global-routing session on a routed database, and the
router's update of a resized or swapped cell's pins can fail. The runs of
``route-2.rst`` and ``route-4.rst`` passed the same stage by chance of which
cells were touched.

One rework was tried on the database of the bec5233 run and not committed:
all edits first, then the incremental session, with one pin of each touched
net connected again so that the router takes the net as changed. Repair then
ran through (setup +0.168 ns and hold +0.050 ns by the ECO's own count, 320
cells, 757 nets touched), but detailed routing stopped with DRT-0206: two nets
(net15340, net15337) each had a pin that their guides did not reach. The
next attempt should give every touched net new guides, for instance by
routing them in a global-routing run of their own, before detailed routing.
