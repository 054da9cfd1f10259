Pool-HMR integration notes
==========================

Pool-HMR is delivered as one hard macro, ``pool_hmr``, for the chip's top
level. This note says what the chip must provide around it. Signals and
registers are specified in the interface document (Pool-HMR interface), and
the function in the Pool-HMR specification.

The block is not signed off yet. The README lists what is open, and the views
below are built by ``make views`` from the best routed database.


Views
-----

=================== =========================================================
view                use
=================== =========================================================
GDS                 the layout, kit cells and SRAMs by reference
LEF                 abstract for placement and routing at the top
Liberty, slow       timing at 1.08 V, 125 C, written with only that corner
                    loaded
Liberty, fast       timing at 1.32 V, -40 C, written likewise
netlist             the final Verilog netlist
SPEF                extracted parasitics, slow and fast
SDC                 the block's constraints, modes ``func`` and ``shift``
=================== =========================================================


Outline, pins and power
-----------------------

The core is about 2,175 by 1,361 um. Head ports sit on the west edge in four
bands, head 0 lowest, the line stream on the east edge, and APB, test, clock
and reset pins on the north edge. Signal pins are on Metal2 to Metal5, so the
top can reach them from its own routing without crossing the block.

Supplies ``VDD`` and ``VSS`` come out as TopMetal1 stripes over the whole
height of the block, 4 um wide at a 75.6 um pitch, each pair 10 um apart. The
block has no TopMetal2 shape, so the chip's TopMetal2 grid runs over it and
drops vias onto these stripes. Keep TopMetal2 lines that are wider than 5 um
and run side by side for over 50 um at least 5 um apart, as the kit requires.
The block's static IR drop limit is 3% per rail, fed at the TopMetal1
stripes; the chip's own drop down to those stripes adds to it, so the chip
must budget its share separately.


Clocks and resets
-----------------

``clk_core`` (120 MHz) and ``pclk`` (50 MHz) are asynchronous to each other,
and every crossing inside the block is synchronized. The chip must not time
paths between them. Both clock pins are on the north edge; the block's own
trees start there, so the top should deliver a clean edge with the slew that
the Liberty model was characterized for.

``rst_core_n`` and ``presetn`` are asynchronous, active low, and each must be
held low for at least 80 ns. The four head sources and the frame assembly
must be reset together with ``rst_core_n``, and the sources must then start on
the same profile (see the interface document, section Resets).


Port timing
-----------

The block was built against these budgets, counted from the mean clock
arrival at the block's registers:

=================== ============== =============================================
ports               budget          reason
=================== ============== =============================================
``head<h>_*``       3.75 ns in/out  the peak-detect block is adjacent
``line_*``          5.4 ns in/out   frame assembly is across the die
``apb_*``           8 ns in/out     40% of ``pclk``
``scan_*``          16 ns in/out    shift at 25 MHz
=================== ============== =============================================

Inputs are assumed to be driven like ``sg13g2_buf_2``; outputs drive 10 fF, or
20 fF on the line stream.


Test
----

``test_mode`` and ``scan_en`` are static in function (both 0). For scan shift
both are 1 and both clocks run at 25 MHz. There are eight chains, chains 0 to
6 in ``clk_core`` and chain 7 in ``pclk``, from ``scan_in[i]`` to
``scan_out[i]``; ``scan_out`` is held at 0 while ``scan_en`` is 0. In
``test_mode`` the reset synchronizers pass the reset pins through. The SRAMs'
BIST ports are tied off inside the block.
