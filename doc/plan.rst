Pool-HMR specification
======================

Pool-HMR resamples the laser-line profiles of four camera heads onto one
height line of 2,048 columns. Each head's points are put in ascending X order
by a short sort window, parked in one half of that head's sort-buffer SRAM,
merged with the other heads' points in one X order, bracketed column by
column, interpolated, scaled by the head's gain and offset, and written four
heights to a word into one of two line SRAMs. A finished line leaves on a
64-bit AXI4-Stream. Configuration and counters sit behind APB.

The block is one flat hard macro on IHP SG13G2 (``pool_hmr``), with
``clk_core`` at 120 MHz (8.33 ns) and ``pclk`` at 50 MHz, asynchronous to each
other. Ports and registers are specified in the interface document
(Pool-HMR interface); this document gives the function, the sizes and their
derivation, the floorplan, clocking and test.

RTL freeze was declared at commit 197cddb. A later RTL change needs a reason
from a report, a review or a failing test, and is listed with it in the run
records. One such change followed: commit eadf77a rebalances the
interpolation stages (the reason: the stage balance check of the whole run in
the run record route-2 measured a 2.79 ns spread against 2.08 ns). The freeze
stands at that commit. Commits d53fc6b and 9fd4908 later added one assertion
to the top (``a_shadow_stable``: the shadow configuration holds while a
column is in flight). It is not synthesized, and the synthesized netlist is
the same as that of eadf77a.

The freeze was lifted once more, for release 1.3 and for one change alone:
the memory test (section Memory test). Its reason is the known limitation of
release 1.2 in the integration notes, where the SRAMs' BIST ports were tied
off, so that neither scan nor a memory test reached the arrays. It touches
the SRAM wrapper, the sort buffers, the line buffer and output (the line read
select and the capture gate), the head registers (``tready`` hold), the core
and APB register files and two new units, ``mem_bist`` and ``mem_bist_cmp``.
With no test started the function is unchanged.

Two later changes touch only the configuration handshake of the APB
register file, each for a bench case that failed on the frozen RTL: commit
42204f8 keeps an ``UPDATE`` taken during a core reset, and commit aaeb7be
drops an automatic copy at a core reset (section Clocks, resets and
crossings).


Data formats
------------

A head beat carries one point.

========== ========= ====================================================
bits       field     meaning
========== ========= ====================================================
19:0       x         unsigned Q12.8, in grid columns (column g is 256 g)
35:20      z         signed 16-bit height in micrometres
43:36      quality   unsigned 8-bit
44         no_point  the beat carries no point (used to close an empty
                     profile)
47:45      reserved  ignored
========== ========= ====================================================

``tlast`` closes the profile. A beat with ``no_point`` set carries nothing
else; with ``tlast`` it closes the profile, without it the beat is consumed
and ignored.

A sort-buffer word holds a point in bits 53:10 as ``{quality, z, x}``. The
other bits are not written.

A line is 512 beats of ``line_tdata``. Beat k holds columns 4k to 4k+3, column
4k in bits 15:0 and column 4k+3 in bits 63:48. ``line_tlast`` is set on beat
511 only. A height is signed 16-bit, from -32,767 to 32,767, and -32,768
(``16'h8000``) means no data.


Sort window
-----------

Each head has a window of ``SORT_WINDOW_DEPTH`` (W) entries, held in ascending
X. Per profile the head also keeps the count of points kept (0 to 256) and the
X of the last point written to the sort buffer, which is undefined until the
first write of the profile.

The window takes one beat a cycle from the head's ingress register. For a beat
with a point P, the first rule that applies is taken:

1. 256 points are already kept in this profile: P is dropped and counted as an
   overflow drop.
2. A point of this profile has been written and P.x is below the last written
   X: P is dropped and counted as a displacement drop.
3. The window has fewer than W entries: P is inserted after every entry whose
   X is not greater than P.x, so equal X keep their arrival order.
4. The window is full and P.x is below entry 0's X: P is written to the sort
   buffer and the window is unchanged.
5. The window is full otherwise: entry 0 is written to the sort buffer and
   P is inserted as in rule 3 into the remaining W - 1 entries.

Rules 3 to 5 count P as kept. A beat that carries ``tlast`` closes the
profile whether its point is kept, dropped or absent. After the closing beat
the window writes its entries in order, one a cycle, and then closes the half
with its point count. It takes no beat while flushing.

Example, W = 4, arrivals 5, 3, 4, 7, 6, 2, 8: the window fills with 3 4 5 7;
6 writes 3 (window 4 5 6 7); 2 is below 3, the last written X, so it is
dropped; 8 writes 4. The buffer receives 3 4 and then, at ``tlast``, 5 6 7 8.

A point displaced by up to W places from its sorted position is kept. One
displaced further is dropped when a larger X has already been written.


Sort buffer and halves
----------------------

Each head owns one 512x64 SRAM, split into half 0 (words 0 to 255) and half 1
(words 256 to 511). The head keeps a write-half bit, a read-half bit, a
closed bit and a point count for each half. The window writes point i of a
profile to word 256 w + i of its write half w. Closing sets the half's closed
bit, stores the count and flips the write half. The window writes only into a
half whose closed bit is clear, so when both halves are closed it holds its
points and lowers ``tready`` once it is full.

The walker reads only from a closed read half, and releases the half at the
end of a line: it clears the closed bit and flips the read half. Each head
keeps its own bits, so a head that is enabled later pairs its first profile
with the line that the walker starts next.

The SRAM port serves one access a cycle. A merge read always wins, and a
window write waits. Read data appears 6.4 ns after the clock at the slow
corner, so it is captured by a register and used one cycle later. At most
three reads of a head are in flight.


Head enable
-----------

A disabled head holds ``tready`` low and keeps its ingress register, window,
halves, counts and pointers clear. Enabling takes effect, like every
configuration change, at a line boundary (see Configuration copy). The first
profile that the head's source sends after the enable is paired with the line
that the walker starts next. The source must therefore be started on the same
profile number as the other heads' next unread profile. The simplest safe
procedure is to stop every source at a profile boundary, wait for
``CORE_IDLE`` with no half closed, update the configuration, and restart every
source on the same profile. Up to two beats accepted before the disable lands
are discarded uncounted.


Merge network
-------------

Each head has a prefetch FIFO of four points, filled by SRAM reads of its read
half while the FIFO count plus the reads in flight is below four. The FIFO's
front is the head's next point. A head's front is *known* when the FIFO holds
a point, or when every point of the half has been read and consumed (the head
is *exhausted*). The walker acts only when the front of every enabled head is
known. Reads are issued only while a line is in progress.


Column walker
-------------

The walker processes one line at a time. It starts a line when all of these
hold:

- at least one head is enabled,
- every enabled head has a closed read half,
- the line SRAM that the line will fill (line n goes to line SRAM n mod 2) has
  been drained,
- a configuration has been loaded since the core reset and no copy is pending.

At the start of a line the column g is 0 and no head has a left point. Each
cycle in which every enabled head's front is known, the walker does one of
two things:

- If some enabled head has a front with X not greater than 256 g, it consumes
  the smallest such front (on equal X the lower head number). That point
  becomes the head's left point.
- Otherwise it emits column g and increments g.

For an emitted column, the pair of head h is its left point (x0, z0, q0) and
its front (x1, z1, q1). The pair is valid when the head is enabled, both
points exist, x1 - x0 is not greater than ``GAP_LIMIT``, and the smaller of
q0 and q1 is not smaller than ``QUALITY_THRESHOLD``. Since x0 <= 256 g < x1,
the span is never zero. The selected head is the first valid head in
``PRIORITY`` order (position 0 first); a head that no position names is never
selected. With no valid head the column is emitted as no data.

After column 2,047 is emitted the line ends. The walker stops issuing reads,
waits until no read is in flight, then discards what is left in the FIFOs and
releases the read half of every enabled head. Points with X above 256 x 2,047
are discarded there.


Interpolation
-------------

For a selected head with left point (x0, z0) and front (x1, z1), gain G
(unsigned Q2.16) and offset O (signed 16-bit), the height of column g is

::

  q  = floor((256 g - x0) * 4096 / (x1 - x0))          0 to 4095
  zq = z0 * 4096 + (z1 - z0) * q                        30-bit signed, 12 fraction bits
  s  = zq * G + O * 2^28 + 2^27
  h  = floor(s / 2^28), saturated to -32,767 .. 32,767

Only the quotient is truncated, and the height is rounded once, half up. For
example z0 = 0, z1 = 1, q = 2,048 and unit gain give s = 2^28 and h = 1, while
z0 = 0, z1 = -1 at the same point gives s = 0 and h = 0. A column with no valid
head gives -32,768.

The pipeline never stalls, and every column passes the same stages. The
height of a column is written into the line SRAM exactly L = 11 clock edges
after the edge that loads the selected-bracket register (t = 0). The write
goes to word g / 4 of line SRAM n mod 2, with the bit mask of lane g mod 4
only, so no packing register delays some columns more than others.

Stage plan
~~~~~~~~~~

Stages are cut by delay. The fullest and emptiest stage may differ by at most
25% of the period, 2.08 ns.

======== ==================================================================
stage    work, ending in register ``stage<N>_*``
======== ==================================================================
0        pair checks and priority select (the priority order is decoded
         from the configuration ahead of time), bracket
1        numerator 256 g - x0, divisor x1 - x0, z1 - z0
2 to 7   two quotient bits each, restoring division with the second
         trial formed for both outcomes of the first (4r - 3d, 4r - d)
7        beside bits 1 and 0: (z1 - z0) q[11:2] + 4096 z0 as carry-save
         rows, and the row of bit 1 added in at the last level
8        the row of bit 0 and zq resolved, gain recoding and offset select
9        zq G + 2^28 O + 2^27 as carry-save rows, low 20 bits added
10       bits 39:20 of the scaled sum with the carry
11       top 8 bits with the carry, saturation and the lane drive into
         the SRAM pins
======== ==================================================================

A latency of 11 is within the bound of 15. Adding stages would not help the
balance limit, because a stage of saturation alone arrives near 2.1 ns.


Line buffer and output
----------------------

Each line SRAM is free, filling, full or draining. The line becomes full when
its column 2,047 is written. The output reads a full line's words 0 to 511 in
order, with a credit-based FIFO of four words, while the count plus the reads
in flight is below four. The SRAM becomes free once its word 511 has been
read. ``line_tready`` drives only the FIFO's pop and the output register's
enable, so the 5.4 ns input budget does not reach the SRAM address.


Configuration copy
------------------

Configuration is written in ``pclk`` registers and copied into ``clk_core``
shadow registers through a four-phase request and acknowledge. The core makes
the copy only while the walker is between lines and the interpolation
pipeline is empty, so every column of a line uses one configuration. While a
request is pending the walker starts no line. A copy also lands while the
walker waits for heads, so an update that disables a stopped head takes
effect.

After each copy the core waits four ``clk_core`` cycles before it uses the
configuration. If it sees the APB domain in reset during that window, the copy
may have caught registers that were clearing, so the configuration is treated
as never loaded.

The APB side raises the request for an ``UPDATE`` command, and also by itself
when it has seen the core in reset, or has itself been reset, since the last
completed copy (the copy-needed flag). A configuration write sets the dirty
flag and ``UPDATE`` clears it. While the dirty flag is set, the automatic
request is held back, so a configuration that software has only half written
is never copied.


Counters and snapshot
---------------------

The core counts, for each head, displacement drops and overflow drops, and in
total the profiles (lines started), the lines sent (last beat accepted on
``line_tdata``) and the no-data columns emitted. Counters wrap. A snapshot
command copies all of them at one ``clk_core`` edge into a snapshot bank,
which stays unchanged until the next snapshot or core reset.


Clocks, resets and crossings
----------------------------

``rst_core_n`` and ``presetn`` are asynchronous, active low. Each is asserted
at once and released through a two-flop synchronizer in its own domain. Each
domain also sees the other domain's reset pin through a two-flop synchronizer.
Both resets must be held low for at least 80 ns (four ``pclk`` cycles), so
that each domain's synchronizer of the other reset captures it.

A reset of ``clk_core`` alone clears the heads, windows, halves, merge,
walker, pipeline, line buffer, output, shadow configuration, counters and
snapshot bank. ``head<h>_tready`` and ``line_tvalid`` are low during it. The
APB side keeps its registers and a requested update, including an ``UPDATE``
taken during the reset, abandons a pending snapshot, and raises the copy once
the core leaves reset. An automatic copy is not kept: it is owed again once
the core leaves reset, and held back while the dirty flag is set, so software
can configure the block while the core is held in reset. The four head sources and the frame assembly must be reset together with
``rst_core_n``, and every source must then start at the beginning of the same
profile. A line that was being sent is not completed.

A reset of ``pclk`` alone clears the APB registers to their reset values. The
core keeps running with its loaded configuration to the end of the line in
progress, and then loads the reset configuration, which disables every head.

The crossings are:

=========================== =========== ===========================================
signal                      scheme      notes
=========================== =========== ===========================================
update request, snapshot    2-flop      levels of a four-phase handshake
request, acknowledges
configuration words         qualified   held still while the request is high
snapshot bank               qualified   held still between snapshots, read only
                                        when no snapshot is pending
status to APB               2-flop      levels only
other domain's reset pin    2-flop      clears a pending handshake
memory-test start request,  2-flop      levels of a four-phase handshake of its
acknowledge                             own
comparator-check select     qualified   held still while the start request is
                                        high
memory-test results         qualified   change only between a start request
                                        reaching the core and its acknowledge,
                                        read only when no start is pending
=========================== =========== ===========================================


Throughput and latency
----------------------

A profile of 1,024 points, 256 a head, onto 2,048 columns takes one walker
cycle a point and one a column, 3,072 cycles. The profile switch adds the wait
for reads in flight (up to three cycles), the release, the walker's restart
and the refill of the FIFOs (about 8 cycles), so a line takes about 3,085
cycles against the limit of 3,200. The sustained workload measures it as the
longest interval between the ends of consecutive lines once the stream is
steady. A line that carries a configuration copy waits in addition for the
pipeline to empty (L cycles) and the four-cycle guard window.

A head source may send one beat a cycle. Each head writes 256 points a
profile into a port that the merge reads 256 times a line, so the writes fit
in the 3,072 cycles of a line and the heads keep up.


Sizes
-----

======================= ======== ==========================================
item                    value    reason
======================= ======== ==========================================
``SORT_WINDOW_DEPTH``   8        area; the depth within 8 to 16 nearest the
                                 planned 31,000 cells at the first synthesis
prefetch FIFO           4        three reads in flight plus the one consumed
output FIFO             4 words  three reads in flight plus the one popped
point count             9 bits   0 to 256
column counter          11 bits  0 to 2,047
======================= ======== ==========================================

The first synthesis (slow corner, flat, area-oriented mapping) counted the
standard cells at each window depth, SRAMs apart:

===== ================ ================ ====== ===========
W     cells            without buffers  flops  clock gates
===== ================ ================ ====== ===========
8     36,614           29,257           5,535  74
12    43,055           34,181           6,255  90
16    49,584           39,541           6,975  106
===== ================ ================ ====== ===========

Depth 8 comes nearest the planned 31,000 cells, so the window is 8 entries.
A point displaced by up to 8 places is then kept. The logic without buffers
takes 476,637 um2 at depth 8, and scan replacement adds about 14 um2 a flop.


Floorplan
---------

The core was derived from the synthesized area after scan replacement, at 52%
starting utilization (standard cells and SRAMs over the core area), wider than
tall near 1.6:1. The outline is frozen at release 1.2's: die 2,145.12 by
1,353.24 um, core 2,125.92 by 1,330.56 um with a margin of 9.6 um at the sides
and 11.34 um at top and bottom. The memory test's cells fill this core and move
no macro or pin; sizing the core afresh from their area would grow the die
past its goal of 2,902,900 um2. Each SRAM is 784.48 by 191.34 um and brings all its signal
pins out on its lower edge, so the strips are placed in facing pairs.

::

                   north: test, clocks, resets            APB
   +-------+--------------------------+---+--------------------------+--+
   | head3 | HS3  R0, pins down       |   |  APB regs, core regs     |  |
   |       |--- channel B ------------|   |                          |  |
   | head2 | HS2  MX, pins up         | g |  LS1  R0, pins down      |  |
   |       |==========================| a |--------------------------|  |
   |       | centre band: merge,      | p | channel C: pipeline tail,|  |-> line_t*
   |       | walker, pipeline head    |   | capture, output FIFO     |  |
   |       |==========================|   |--------------------------|  |
   | head1 | HS1  R0, pins down       |   |  LS0  MX, pins up        |  |
   |       |--- channel A ------------|   |                          |  |
   | head0 | HS0  MX, pins up         |   |  spare logic area        |  |
   +-------+--------------------------+---+--------------------------+--+
   west: head<h>_* in bands, head 0 lowest

The west band holds the four ingress and sort-window units beside their pins.
Channels A and B, between the facing head SRAMs, carry each pair's pins. The
centre band holds the merge network and walker. A vertical gap between the SRAM
columns carries the clock trunk and vertical routing. Channel C between the
line SRAMs carries the pipeline tail, the read capture and the output FIFO to
the east pins. Macros are placed by script from the die size, on the
manufacturing grid.

The memory test's registers are anchored before global placement and
released after it. Each compare unit's pin registers and capture flops sit
along its SRAM's pin edge (channels A and B for the head SRAMs, channel C for
the line SRAMs), and its result registers drift towards the controller. The
controller sits in the gap at the centre band: in the release 1.3 layout 90%
of its 117 cells lie within x 1,268 to 1,329 um and y 605 to 748 um. The
picture ``runs/bist-6-test.png`` (run record bist-6) shows them highlighted
on the final layout, the controller green and the compare units yellow.

Signals route on Metal2 to Metal5. The power grid has Metal1 rails, Metal5
straps across the logic and over the SRAMs, crossing their Metal4 supply pins,
and TopMetal1 stripes as the block's supply pins. The block has no TopMetal2
shape. Static IR drop stays within 3% per rail.


Clocking
--------

The ``clk_core`` tree starts at the north pin and runs down the gap between
the SRAM columns. Leaf clusters have at most eight sinks, because of the
library's fanout limit of 8. SRAM clock pins are taken from the tree about
0.6 ns ahead of the registers (both of each SRAM, ``A_CLK`` and ``A_BIST_CLK``,
on one net, see Memory test), which covers most of the SRAMs' input hold
(1.05 ns on ``A_DIN`` at the slow corner) and adds margin to the read-data
capture. The ``pclk`` tree is small and local to the APB logic in the north
east.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, enabled
in shift by ``scan_en``.


Modes and test
--------------

======== ============ ========== ====================================
mode     test_mode    scan_en    clocks
======== ============ ========== ====================================
func     0            0          clk_core 8.33 ns, pclk 20 ns
shift    1            1          both 40 ns
======== ============ ========== ====================================

Scan is full. Every flop becomes a mux-D scan flop in one of eight chains,
chains 0 to 6 in ``clk_core`` and chain 7 in ``pclk``, so no chain crosses a
domain and no lockup latch is needed. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. No chain ends on a synchronizer's first stage. In
``test_mode`` the reset synchronizers pass the reset pins through, so the
tester controls every reset directly. ``A_BIST_EN`` is held low in
``test_mode``, so scan never hands an SRAM to the memory test. Scan does not
reach the SRAM arrays, which the memory test covers instead.


Memory test
-----------

The memory test is an at-speed March C- in ``clk_core`` through the SRAMs'
BIST ports. Its march, backgrounds, registers and outcomes are specified in
the interface document (Pool-HMR interface, section Memory test). One
controller, ``mem_bist``, steps through the elements and addresses and
broadcasts one operation a cycle. Beside each SRAM a compare unit,
``mem_bist_cmp``, registers the operation once more before the SRAM's BIST
pins, so every broadcast net stays short and within the 24-sink rule, and
compares the read word with the expected one. The two line SRAMs share one
compare unit. ``A_BIST_DIN`` comes from two pattern registers (even and odd
bits) in each unit, so hold repair acts on a few nets ahead of their fanout
rather than on 384 pins. ``A_BIST_BM`` is tied high.

The SRAM read data pins carry up to 61 fF of their 64 fF limit, and the read
path binds timing, so no loaded ``A_DOUT`` net gets a new sink. A head SRAM's
word is captured every cycle in its sort buffer, bits 53:10 only. The compare
takes those bits from that register and has capture flops of its own on bits
9:0 and 63:54, whose pins drive nothing in the function. The line SRAMs' words
reach the output's capture register through the line read select. During a
test the controller sets that select from a register and opens the capture
register's clock gate for its reads, and the compare takes the word from the
capture register. The four head SRAMs and line SRAM 0 run together, then line
SRAM 1 alone, because the two line SRAMs share that register.
``line_tready`` reaches nothing new.

The macro selects its clock with ``A_BIST_EN``, and its Liberty times
``A_DOUT`` from ``A_CLK`` alone and the BIST inputs against ``A_BIST_CLK``.
Both clock pins therefore hang on the SRAM's own early clock net, so the
selection switches nothing, the ``A_CLK`` to ``A_DOUT`` arc times test reads,
and the BIST inputs keep the same 0.6 ns lead against their hold as the
functional inputs. ``A_BIST_EN`` has no timing arc, so it changes only at an
edge with ``A_MEN`` and ``A_BIST_MEN`` low in the cycles before and after it,
which an assertion in the RTL holds in every bench run. The controller and
the compare units run behind one clock gate that opens only while a test is
requested or running. Every test path is timed in mode ``func`` at 120 MHz,
and the constraints need no new exception.

A start first holds every ``head<h>_tready`` low for two cycles and then
judges the core idle, so no beat is accepted on the edge at which the test
starts. A test starts only from idle, so every half and line SRAM is empty
when it ends. Nothing is reset then, the line-half order carries on and the
configuration is kept. A reset of either domain ends a test with
``A_BIST_EN`` low.
