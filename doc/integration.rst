Pool-HMR integration notes
==========================

Pool-HMR is delivered as one hard macro, ``pool_hmr``, for the chip's top
level. This note says what the chip must provide around it and what the
hand-off views are. Signals and registers are specified in the interface
document (Pool-HMR interface), and the function in the Pool-HMR
specification.

Release 1.6 is commit fc661e5. Its build gave SIGNOFF PASS with the
release bars, met every target of the specification and passed every one
of the project's own checks. Every figure and view below comes from that
build (run record release-1.6). Releases 1.0 to 1.4 are superseded.


Outline and pins
----------------

============================ ===========================================
item                         value
============================ ===========================================
die                          2,145.12 x 1,353.24 um (2,902,862 um2)
core (rows)                  9.60 to 2,135.52 um by 11.34 to 1,341.90 um
origin                       lower left corner of the die at (0, 0)
signal layers                Metal2 to Metal5, pins on Metal2 and Metal3
TopMetal2                    not used anywhere in the block
============================ ===========================================

Pins sit on the die edge, grouped by interface. Positions are pin centres
in um, taken from the final database.

================================================ ====== ======= ======================
pins                                             edge   layer   span
================================================ ====== ======= ======================
``head0_*`` (51: tdata, tvalid, tlast, tready)   west   Metal3  y 35.7 to 223.4
``head1_*``                                      west   Metal3  y 319.2 to 506.9
``head2_*``                                      west   Metal3  y 848.4 to 1,036.1
``head3_*``                                      west   Metal3  y 1,131.9 to 1,319.6
``line_tdata[63:0]``                             east   Metal3  y 511.6 to 829.1
``line_tvalid``, ``line_tlast``, ``line_tready`` east   Metal3  y 834.1 to 844.2
``scan_in[7:0]``, ``test_mode``, ``scan_en``     north  Metal2  x 1,106.4 to 1,210.1
``scan_out[7:0]``                                north  Metal2  x 1,221.6 to 1,302.2
``rst_core_n``, ``clk_core``                     north  Metal2  x 1,313.8, 1,325.3
``pclk``, ``presetn``                            north  Metal2  x 1,355.5, 1,364.6
``apb_psel``, ``apb_penable``, ``apb_pwrite``    north  Metal2  x 1,373.3 to 1,391.5
``apb_paddr[11:0]``                              north  Metal2  x 1,400.2 to 1,499.0
``apb_pwdata[31:0]``                             north  Metal2  x 1,508.2 to 1,786.1
``apb_pready``, ``apb_pslverr``                  north  Metal2  x 1,795.2, 1,803.8
``apb_prdata[31:0]``                             north  Metal2  x 1,813.0 to 2,090.9
================================================ ====== ======= ======================

The head bands face the four sort-buffer SRAMs, head 0 lowest, so the
peak-detect blocks for the heads belong on the west side. The line stream
leaves on the east side next to the two line SRAMs.


Power
-----

Supplies ``VDD`` and ``VSS`` come out as TopMetal1 stripes over the full
height of the die, 28 of each, 4 um wide at a 75.6 um pitch. The first
``VSS`` stripe starts at x = 72.2 um and the first ``VDD`` stripe at x = 86.2
um, so the two stripes of a pair are 10 um apart. The chip's TopMetal2 grid
runs over the block and drops vias onto these stripes. Keep TopMetal2 lines
that are wider than 5 um and run side by side for over 50 um at least 5 um
apart, as the kit requires.

The block's static IR drop, fed at the TopMetal1 stripes, is 0.119% (VSS)
and 0.095% (VDD) on the sustained workload in the release build, and 0.122%
(VSS) and 0.112% (VDD) while a memory test runs, against the specification's
3%. The chip's own drop down to those stripes adds
to it and must be budgeted separately.


Clocks and resets
-----------------

``clk_core`` (120 MHz) and ``pclk`` (50 MHz) are asynchronous to each other,
and every crossing inside the block is synchronized. The chip must not time
paths between them. Both clock pins are on the north edge, and the block's
own trees start there.

The clock insertion delay from each clock pin to the registers, from the
final database with parasitics extracted as sign-off extracts them, in
function mode (the port driven by ``sg13g2_buf_2``):

======== ====== ========= ========= ========= ===========================
clock    corner min (ns)  mean (ns) max (ns)  reference register, early
                                              and late arrival (ns)
======== ====== ========= ========= ========= ===========================
clk_core slow   2.615     3.189     3.644     3.029, 3.348
pclk     slow   0.988     1.018     1.052     0.969, 1.071
clk_core fast   1.133     1.391     1.636     1.322, 1.461
pclk     fast   0.418     0.433     0.452     0.411, 0.454
======== ====== ========= ========= ========= ===========================

The SRAM clock pins are hung earlier on the tree than the registers and are
not in these figures. The timing models carry this latency inside their
arcs, so the chip's tree should balance the block's clock pin like any other
sink pin and does not add the figures above again.

``rst_core_n`` and ``presetn`` are asynchronous, active low, and each must be
held low for at least 80 ns (the interface document, section Resets). Each is
released inside the block through a two-flop synchronizer of its own domain.
The four head sources and the frame assembly must be reset together with
``rst_core_n``, and the sources must then start on the same profile.


Port timing
-----------

The block was built and signed off against these budgets, counted from the
mean clock arrival at the block's registers:

=================== ============== =============================================
ports               budget         reason
=================== ============== =============================================
``head<h>_*``       3.75 ns in/out the peak-detect block is adjacent
``line_*``          5.4 ns in/out  frame assembly is across the die
``apb_*``           8 ns in/out    40% of ``pclk``
``scan_*``          16 ns in/out   shift at 25 MHz
=================== ============== =============================================

Inputs are assumed to be driven like ``sg13g2_buf_2``. Outputs drive 10 fF,
or 20 fF on the line stream.

At the block's clock pin a budget becomes a plain number: an input's maximum
delay is the budget plus the late arrival at the reference register (the
register nearest the mean), its minimum delay is the early arrival, and an
output's maximum delay is the budget less the late arrival. For ``head<h>_*``
inputs at the slow corner that gives 3.75 + 3.348 = 7.098 ns. The hand-off
SDC files carry these numbers for each mode and corner.


Views
-----

``make views`` writes the views from the final database, and
``make view-check`` checks them. ``make release`` runs both on the release
build.

========================== =====================================================
view                       how it was made
========================== =====================================================
``pool_hmr.gds``           the final layout, kit cells and SRAMs by reference,
                           no metal fill
``pool_hmr.lef``           OpenROAD's abstract; every layer the block uses is
                           blocked over the whole die, supply pins on TopMetal1
``pool_hmr_slow.lib``      timing model at 1.08 V, 125 C, written in a session
                           with only that corner loaded, setup and hold values
                           recomputed with the 5% derates
``pool_hmr_fast.lib``      the same at 1.32 V, -40 C
``pool_hmr.v``             final netlist without physical cells
``pool_hmr_pg.v``          final netlist with supply pins
``pool_hmr_slow.spef``,    parasitics extracted as sign-off extracts them (the
``pool_hmr_fast.spef``     technology LEF's cut resistances, capacitance x 1.12
                           and x 0.88)
``pool_hmr_func_slow.sdc`` constraints of mode ``func`` at the slow corner, port
                           budgets resolved to numbers; also ``func_fast``,
                           ``shift_slow`` and ``shift_fast``
``pool_hmr_clock_``        the insertion delay table above
``insertion.txt``
========================== =====================================================

The SDC files read in a plain OpenSTA session with nothing but the kit's and
the SRAM's Liberty, the netlist and the SPEF, without a warning, and give the
same worst slack for each port group as the flow's own constraints. The view
check reads the LEF, both Liberty models and the netlist in one OpenROAD
session with the macro placed in a stand-in top, and fails when the pin lists
of LEF, Liberty, netlist and GDS labels differ, when the LEF size differs from
the GDS boundary, on any LEF shape on TopMetal2, or when a timing model's
worst slack on the head, line or APB ports differs from the flat timing of
the routed block by more than 50 ps. In the release build the models stay
within 29 ps of flat timing at both corners (run record release-1.6).

The timing models have limits the chip team should know. Their arcs do not
depend on the input edge, and assume the edge that ``sg13g2_buf_2`` gives.
Clock-to-output arcs come from the longest path and serve hold as well. The
models keep the arcs of function and shift together, so a top timed in
function mode also sees the shift arcs into ``scan_out``.


What the block does not carry
-----------------------------

- Metal fill. The GDS has none, and sign-off's DRC ran without the kit's
  density rules, so density over the macro is unchecked. The chip's fill must
  cover the macro's area on every layer that the density rules count, from
  Activ and GatPoly to TopMetal2, keeping clear of the macro's shapes, and the
  chip's DRC must check density with the macro in place.


Test
----

``test_mode`` and ``scan_en`` are static in function (both 0). For scan shift
both are 1 and both clocks run at 25 MHz. There are eight chains: chains 0 to
6 in ``clk_core`` with 842 or 843 flops each, and chain 7 in ``pclk`` with
256, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is held at 0 while
``scan_en`` is 0. In ``test_mode`` the reset synchronizers pass the reset
pins straight to every flop.


Memory test
-----------

In the release build the block draws 62.67 mW while a memory test runs
(typical corner, 17.58 mW of it in the SRAMs), against 45.81 mW on the
sustained workload, and its static IR drop stays at 0.122%, so the chip's supply budget should take the test as the block's
highest-current state.

The block tests its six SRAMs itself with an at-speed March C- through the
SRAMs' BIST ports, in ``clk_core`` at 120 MHz, started and read over APB. The
march, registers and outcomes are specified in the interface document
(Pool-HMR interface, section Memory test). A chip runs it like this:

#. Stop the head sources and let the last line leave (``line_tready`` high),
   or run the test before traffic starts, for instance after reset and
   configuration.
#. Write ``BIST_CTRL`` (0x200) with 0x1 (``START``).
#. Poll ``BIST_STATUS`` (0x204) until bit 0 (``BUSY``) is low. At 120 MHz the
   test takes 20,486 ``clk_core`` cycles, 170.7 us, after the core accepts the
   start.
#. If bit 2 (``REFUSED``) is set, the core was not idle and nothing ran.
   Stop traffic and start again.
#. Otherwise bit 1 (``DONE``) is set, and bit 3 (``PASS``) says that all six
   SRAMs passed. Bits 13:8 (``FAIL``) name the failing SRAMs (0 to 3 the head
   sort buffers, 4 and 5 the line SRAMs). ``BIST_FIRST`` (0x208) gives the
   first failing read of the test and ``BIST_SRAM<k>`` (0x20C + 4k) each
   SRAM's first failing read: element, background and address.

Writing 0x3 (``START`` and ``CHECK``) runs a comparator check: every expected
word is inverted, so a working block reports all six SRAMs failing at element
1, background 0, address 0. It shows in the field that the compare and result
logic work. During a test the head ports accept nothing, a configuration
update waits until the end, and the SRAM contents are lost, which does no
harm because every buffer is empty when a test may start. The configuration,
counters and line order are kept. A reset of either domain ends the test.

The test covers stuck-at, transition, address-decoder and most coupling
faults of the arrays, with a solid and a checkerboard background, and the
BIST port's own path in each macro. It does not cover the functional port's
address and data paths between the logic and the macro pins (scan reaches
those up to the pins), the write mask (``A_BIST_BM`` is held high), retention
faults (no pause), faults that only show at other voltages or temperatures,
or the test's own controller beyond what the comparator check shows. It has
no diagnosis beyond the first failing read of each SRAM.
