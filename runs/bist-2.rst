Second run with the memory test: fewer overflows, two hot spots left
====================================================================

Run: ``make signoff`` on commit 443547a (kept pin registers, registers moved
to the SRAM pin edges after global placement), 8 threads, from synthesis. It
stopped in global routing again.

Synthesis kept each unit's registers: 5,909 scan flops (5,826 before) and a
starting utilization of 53.2%. The placement hook moved 148 registers to the
pin edges, and the line SRAMs' pin registers now sat in channel C beside
their pins (y 522 to 832 um; before, up to y 1,111 um across line SRAM 1).
After the clock tree, repair ended at setup +0.058 ns and hold +0.045 ns at
the slow corner.

Global routing ended with 48 overflows instead of 424::

    Metal2          165806         73432           44.29%             0 /  0 /  0
    Metal3          411533        184520           44.84%             1 /  0 / 22
    Metal4          408015         58641           14.37%             0 /  1 /  4
    Metal5          510028         72070           14.13%             2 /  0 / 22
    Total          1495382        388663           25.99%             3 /  1 / 48

The overflowed cells lay in two places: the top of the gap above head SRAM
3's east end (x 1,150 to 1,250 um, y over 1,250 um) and the west end of
channel B (x 500 to 700 um, y 1,000 to 1,150 um). The controller had been
placed in the north east beside the APB registers, so its broadcast to the
head SRAMs ran through the 20 um strip above head SRAM 3, and the compare
logic of head SRAMs 2 and 3 lay away from the registers it reads. The half
perimeter of the memory-test nets on the placed database was 158,000 um
(18,000 um of tie nets in release 1.2).

Fix (next run, ``bist-3``). Moving registers after global placement leaves
the logic between them where it was placed. The anchors now go in before
global placement, fixed while it runs and released for legalization after
it (flow/bist_place.tcl, flow/bist_release.tcl): the pin registers and
capture flops at the pin edges as before, and the controller's registers
in the gap between the SRAM columns, at the height of the centre band, as
the plan places the controller.
