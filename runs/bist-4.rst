Fourth run with the memory test: no overflow, but the clock roots detour
========================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on commit f065a69, 8 threads,
restarting at global routing on the placement and clock tree of
``bist-3.rst``. Global routing ended without overflow after 36 rounds, and
the run was stopped in the timing repair that follows it.

With routes instead of placement estimates the timing fell apart. The
repair after global routing started from 278 setup endpoints (worst
-1.048 ns) and 4,025 hold endpoints (worst -2.046 ns at
``u_core_regs.shadow[97]/SCD``), where release 1.2 started from 30 and 364
(-0.821 ns). The hold path shows why: its capture clock arrives 2 ns late,
because the clock nets are long::

    0.482    0.331    0.992    0.992 ^ clk_core (in)
    0.348    0.028    0.072    1.576 ^ clkbuf_2_3_1_clk_core/X (sg13g2_buf_16)
    0.099    0.043    0.463    2.038 ^ clkbuf_leaf_9_clk_core/X (sg13g2_buf_16)
    0.495    0.026    0.065    2.541 ^ clkbuf_4_11_0_u_core_regs.shadow_clk/X (sg13g2_buf_16)
    0.059    0.057    0.974    3.514 ^ clkbuf_5_22_0_u_core_regs.shadow_clk/X (sg13g2_buf_16)

On the clock tree database the same path has +0.098 ns of hold slack with
placement estimates. The global route of the clock root ``clk_core`` runs
2,793 um: from the north pin west along the strip above head SRAM 3 to
x 432 um, down the west band and back east along the centre band, where
release 1.2 took it 1,108 um straight down the gap between the SRAM columns.
Lower-level clock nets do the same round other strips
(``clknet_2_3_1_clk_core`` 2,412 um against 504 um).

What was measured to find the cause, each a global route of a clock tree
database in a session of its own (clock root length, overflow):

================================================= ========= ========
routed database and settings                      clk_core  overflow
================================================= ========= ========
release 1.2, its reserves (0.35 / 0.1)            1,080 um  0
release 1.2, reserves 0.2 / 0, 60 rounds          1,130 um  0
this run, reserves 0.2 / 0, 30 rounds             2,793 um  0
this run, reserves 0.2 / 0, clocks on Metal4-5    2,656 um  0
this run, 20% of nets routed as critical          2,829 um  0
this run, clock nets without their wide rule      2,987 um  0
this run, clock nets alone (signal nets special)  993 um    -
this run, Metal2 reserve 0.55 (was 0.65)          2,541 um  0
this run, Metal4 reserve 0.05 (was 0.15)          2,671 um  0
controller left to global placement (not in the   2,505 um  0
gap), reserves 0.2 / 0
================================================= ========= ========

So the new reserves do not cause the detour, nor the controller's place in
the gap, nor the clocks' wide rule. Routed alone, the clock root takes the
gap (993 um), so the signal nets push it out. More vertical capacity
(smaller reserves on Metal2 or Metal4) did not bring it back, so the cause is
not plain shortage of tracks in the gap either. The number of nets that cross the gap
vertically is the same as in release 1.2 (127 against 133 at the height of
head SRAM 2), but the strip above head SRAM 3 carries 85 nets against 45,
most of them buffered nets to the shadow configuration registers. Which
signal nets push the clock root out, where release 1.2's did not, was not
found. Two fixes follow from the measurements and were not tried: route the
clock nets before the signal nets and keep their routes, or find the
signal nets that the router prefers in the gap and move their logic. Until one of them
works, the layout of release 1.3 cannot be closed, and sign-off of the layout
did not run.
