First run with the memory test: global routing overflows
========================================================

Run: ``make signoff`` in the working tree of commit 9db6a83 (memory-test
RTL of 7546e71, fixed outline, both SRAM clock pins on the early nets), 8
threads, from synthesis. It stopped in global routing.

Up to the clock tree the run looked as planned. The floorplan kept release
1.2's die and core, and the starting utilization rose from 51.9% to 53.0%
(mapped cells 597,594 um2 against 567,971). Scan replacement gave 5,826
flops. After the clock tree every SRAM's two clock pins hung on one early
net, 0.45 to 0.63 ns ahead of the register mean, and repair ended at setup
+0.034 ns and hold +0.050 ns at the slow corner.

Global routing ran over 110 extra iterations, disabled the wide rule of two
clock nets, and ended with overflow::

    Metal2          165806         75087           45.29%             0 /  1 / 49
    Metal3          411533        190427           46.27%             2 /  0 / 270
    Metal4          408015         66609           16.33%             1 /  2 / 70
    Metal5          510028         83437           16.36%             2 /  0 / 35
    Total          1495382        415560           27.79%             5 /  3 / 424

Release 1.2 had none, with 323,675 of demand against 415,560 here. Most of
the overflowed cells lay over and beside line SRAM 1 (x 1,200 to 1,900 um,
y 800 to 1,050 um), and the nets named there were the memory test's pin
registers, for example ``u_lines.u_bist_cmp.g_pins[1].even`` and its clones.

Cause. The six compare units register the same broadcast, so synthesis merged
their equal pin registers into one set. The database showed head SRAM 0's
``A_BIST_MEN`` driven by ``u_lines.u_bist_cmp.g_pins[0].men`` and its
``A_BIST_ADDR[3]`` by ``u_lines.u_bist_cmp.g_pins[1].address[3]``, so one
register drove a pin of every SRAM across the die, and global placement put
these registers between the strips, north of line SRAM 1, whose area has
almost no vertical tracks.

Fix (commit 443547a). The pin registers and the compare units' input
registers carry ``(* keep *)``, so each unit keeps its own. A placement hook
(flow/bist_place.tcl, run after global placement and before cloning) puts
each pin register and BIST capture flop just outside its SRAM's pin-edge
halo, under the pins it serves, as the plan places them. The next run
(``bist-2.rst``) started from synthesis.
