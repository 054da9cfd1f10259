Fifth run with the memory test: resistance-aware global routing
=================================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on commit c73e0fd (1044df3 from
the ECO on, which changes only the bench), 8 threads, 03:19 to 05:46,
restarting at global routing on the placement and clock tree of
``bist-3.rst`` (unchanged since, so reused by content digest). This is the
first routed layout of release 1.3.

In ``bist-4.rst`` global routing ended without overflow, but the clock
roots ran round the SRAM strips instead of down the gap between the SRAM
columns, and the repair after global routing started from -2.0 ns of hold.
We measured which global-routing settings bring the clock back, each a
global route of the same clock tree database in a session of its own,
with the reserves of ``flow/global_route.tcl`` (Metal2 0.65, Metal3 0.2,
Metal4 0.15, Metal5 0) and 60 rounds. Slack is the flow's own estimate
from the global routes, before any repair:

=================================== ======== ============== ============== ========= ========
router                              clk_core ``clknet_2_3_1`` all clock nets setup     hold
=================================== ======== ============== ============== ========= ========
FastRoute, as in ``bist-4.rst``     2,793 um 2,412 um       596,268 um     -2.360 ns -1.819 ns
CUGR (``-use_cugr``)                3,296 um 850 um         703,488 um     -4.334 ns -1.411 ns
FastRoute, ``-resistance_aware``    1,043 um 878 um         582,549 um     -0.410 ns -0.084 ns
release 1.2 (its routed database)   1,108 um 504 um         497,520 um     (after repair)
=================================== ======== ============== ============== ========= ========

Clock lengths are the sums of the global-routing guides. A first attempt
to route the clock nets first and keep their routes (signal nets marked
special, then made dirty one by one for an incremental route) crashed the
router in ``GlobalRouter::addDirtyNet``, so it was not pursued.

The gap between the SRAM columns is 80 um wide, and the only vertical
passage past head SRAM 2 and line SRAM 1 besides the west band. Counted on
the guides, it carries more vertical wires than in release 1.2 at every
height below 900 um (for example 117 against 74 Metal4 guides at 300 to
350 um, where the test's wires to channel A pass). With plain FastRoute the
clock roots, whose pins sit far apart, lose that passage to the signal nets
during the reroute rounds. Resistance-aware routing weighs each net's
wire resistance, and long high-fanout drivers such as the clock roots keep
the short way. ``flow/global_route.tcl`` now sets
``ENABLE_RESISTANCE_AWARE``, which the flow passes to the first global
route and to the incremental routes of its repair.

Result of the flow's global-routing step
----------------------------------------

Global routing took 326 s and ended without overflow (wirelength
3,645,892 um). Routed in the flow, after pin access, the clock root runs
1,057 um and ``clknet_2_3_1_clk_core`` 893 um. The repair after global
routing started from 40 setup endpoints (278 in ``bist-4.rst``) and 276 hold
endpoints (4,025; release 1.2 had 364), the worst hold miss at an SRAM's
test data pin (``u_buffer3.u_sram.u_macro/A_BIST_DIN[17]``, -0.463 ns), and
ended at +0.06 ns setup and +0.04 ns hold by the flow's estimate.

Detailed routing ended with no violation, and the three ECO rounds closed
the flow's own timing (round 3: setup +0.053 ns at slow, hold +0.050 ns at
fast, no slew or capacitance miss by its estimate).

Sign-off of the layout
----------------------

``signoff run signoff/pool_hmr.toml`` gave SIGNOFF FAIL, 34 checks, 27 passed,
three failed: electrical, rtl and faults. Setup +0.053 ns (func, slow), hold
+0.049 ns (fast), 46.17 mW on the sustained workload, IR 0.107%, DRC and LVS
clean, clock-pin slew 121.7 ps, port skew 0.417 ns, bench 12 of 12 in
20.7 s. The memory test's workload (``signoff/pool_hmr_bist.toml``,
from the first to the last operation of the bench's normal test): 62.91 mW,
of it 17.58 mW in the SRAMs, and a static IR drop of 0.108% (1.3 mV).

::

    FAIL  electrical   13 of 19 items passed
      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer2.u_sram.u_macro/A_DIN[43] 1.036 ns (at most 0.5952)
    FAIL  rtl          4 of 6 items passed
      fail registers: 2957 of 5932 registers' next states differ from the RTL: u_buffer0.u_bist_cmp.check, ...
      fail macros: 352 of 1704 macro inputs differ from the RTL: u_lines.g_line[1].u_sram.u_macro/A_BIST_DIN[12], ...
    ERROR faults: stage_late_launch: the command fails without the fault:
      FAIL  stage balance: spread 2.727 ns between stage 5 (10.094 ns) and stage 7 (7.367 ns), limit 2.08 ns

The run was stopped by hand after sign-off, during the memory test's power
step (which finished on its own), so the project's own checks did not run
on this layout. The stage balance figure above comes from sign-off's
faults check, which runs it on the clean layout first.

Electrical. The net into ``A_DIN[43]`` of head SRAM 2 was made in ECO round 2
(a repair buffer at x 631 um in channel B) and routed 1,764 um: west along
channel B, up the west side of head SRAM 3, east along its top edge, down the
gap and back west to the pin at x 1,022 um (1.27 kohm, 0.33 pF), because
channel B's horizontal tracks between the two were taken. Round 3 then put a
``sg13g2_buf_4`` at the driver, which gave 0.58 ns at its output and 1.04 ns
at the pin. No driver size mends that. Fix (``flow/eco.tcl``, 2140c97): where
the miss is the slew at an SRAM input on a net with one load, the round's
buffer goes beside that pin.

Stage balance. The worst path into stage 5 runs 7.1 ns from its launching
clock pin, through four long-wire buffers; stage 7's takes 4.4 ns. Setup
passes (+0.52 ns on that endpoint), so no repair touched it. Fix
(``flow/eco.tcl``, 8850949): for the ECO's timing repair alone, every
interpolation stage register's D input gets a budget of 6.8 ns from its
launching clock pin, setup included, taken off before any slack is reported
or estimated, so the correlation of the last round with sign-off is judged
on the constraints sign-off reads.

rtl. The rtl check pairs the RTL's registers with the final netlist's and
leaves the flow's register clones without a partner: 318 registers of the
final netlist and 101 of the RTL unpaired, from which the miss spreads.
Among the clones are those of the compare units' pattern registers, whose 32
(head) and 64 (line) ``A_BIST_DIN`` sinks exceed the fanout limit of 24 by
design. The same check on the synthesized netlist passes (``make
rtl-synthesized``), and equiv (final against synthesized) passes. The
record ``rtl-clones.rst`` met this before. We ran the check once more on the
final database with all 238 clones folded into their originals
(``scripts/fold_clones.tcl``; ``signoff run`` on a copy of
``signoff/pool_hmr.toml`` whose ``files.odb`` names the folded database,
``--only rtl``, 157 s): 86 of 5,901 registers still reported different.
The check's list of unproved points names 20 of them in the memory test's
pattern path (``u_mem_bist.even_stage``, ``odd_stage``, ``group_stage``, each
compare unit's ``check``, ``expected_even`` and ``expected_odd``, and
``u_lines.read_line``) and 66 as unmatched (56 of ``u_interp.stage9_sum`` and
``stage9_carry``, ``stage9_low_carry`` and 9 bits of
``u_mem_bist.address_stage``), and 10 registers of the RTL had no partner
(``u_mem_bist.address_stage`` bits 27 to 35 and
``u_interp.stage8_single[9]``). On the synthesized netlist the same check
pairs all 5,993 registers and passes, and equiv proves the final netlist
equal to the synthesized one, so the failure lies in the check's
pairing, and the item stands as a tool row in ``signoff/pending``.
