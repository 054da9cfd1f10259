Pool-HMR interface
==================

This is what a user of the block sees at its ports and registers. Function and
formats are in the Pool-HMR specification; here are the signals, their timing,
the register map and the outcome wherever two requests meet.


Ports
-----

========================= ===== ======= =========== ============================================
port                      dir   width   clock       function
========================= ===== ======= =========== ============================================
``clk_core``              in    1                   core clock, 120 MHz
``rst_core_n``            in    1       async       core reset, active low, at least 80 ns
``pclk``                  in    1                   APB clock, 50 MHz
``presetn``               in    1       async       APB reset, active low, at least 80 ns
``head<h>_tdata``         in    48      clk_core    head h beat, h = 0 to 3
``head<h>_tvalid``        in    1       clk_core
``head<h>_tlast``         in    1       clk_core    closes the profile
``head<h>_tready``        out   1       clk_core    registered
``line_tdata``            out   64      clk_core    four heights, registered
``line_tvalid``           out   1       clk_core    registered
``line_tlast``            out   1       clk_core    beat 511 of a line, registered
``line_tready``           in    1       clk_core
``apb_paddr``             in    12      pclk        byte address, bits 1:0 ignored
``apb_psel``              in    1       pclk
``apb_penable``           in    1       pclk
``apb_pwrite``            in    1       pclk
``apb_pwdata``            in    32      pclk
``apb_prdata``            out   32      pclk        registered
``apb_pready``            out   1       pclk        registered
``apb_pslverr``           out   1       pclk        registered
``test_mode``             in    1       static      0 in function
``scan_en``               in    1       static      0 in function, 1 in shift
``scan_in``               in    8       shift       chain inputs
``scan_out``              out   8       shift       chain outputs, 0 in function
========================= ===== ======= =========== ============================================

Both streams follow AXI4-Stream: a beat moves at a rising edge where
``tvalid`` and ``tready`` are both high. The block never lowers
``line_tvalid`` or changes ``line_tdata`` and ``line_tlast`` while a beat
waits, and ``line_tlast`` is low whenever ``line_tvalid`` is low. The head
ports accept a beat whenever ``tready`` is high, and a head
source may hold ``tvalid`` high with ``tready`` low as long as it likes.


APB transfers
-------------

Transfers follow APB with wait states. The block registers its response in
the cycle after it first sees ``apb_psel`` high, so an ordinary access
completes in the first access-phase cycle (no wait state). A read of a counter
register has three wait states. A write takes effect at the edge that
completes the transfer. ``apb_pslverr`` is valid with ``apb_pready``. An
access that fails writes nothing and reads 0.

If ``apb_psel`` is already high in the access phase when ``presetn`` ends, the
block answers that access as a new one.


Register map
------------

========== ===================== ====== ============= ======================================
offset     register              access reset         fields
========== ===================== ====== ============= ======================================
0x000      ``ID``                RO     0x484D52WW    WW is ``SORT_WINDOW_DEPTH``
0x004      ``CTRL``              WO                   bit 0 ``UPDATE``, bit 1 ``SNAPSHOT``
0x008      ``STATUS``            RO                   see below
0x010      ``HEAD_ENABLE``       RW     0x0           bits 3:0, one per head
0x014      ``GAP_LIMIT``         RW     0x00200       bits 19:0, Q12.8 columns (2.0)
0x018      ``QUALITY_THRESHOLD`` RW     0x00          bits 7:0
0x01C      ``PRIORITY``          RW     0xE4          bits 2i+1:2i name the head at position i
0x020+8h   ``GAIN<h>``           RW     0x10000       bits 17:0, unsigned Q2.16 (1.0)
0x024+8h   ``OFFSET<h>``         RW     0x0000        bits 15:0, signed micrometres
0x100+4h   ``DROP_DISPLACED<h>`` RO     0             bits 15:0, snapshot
0x110+4h   ``DROP_OVERFLOW<h>``  RO     0             bits 15:0, snapshot
0x120      ``PROFILES``          RO     0             bits 15:0, snapshot, lines started
0x124      ``LINES``             RO     0             bits 15:0, snapshot, lines sent
0x128      ``NODATA_COLUMNS``    RO     0             bits 31:0, snapshot
0x200      ``BIST_CTRL``         WO                   bit 0 ``START``, bit 1 ``CHECK``
0x204      ``BIST_STATUS``       RO     0             see Memory test
0x208      ``BIST_FIRST``        RO     0             see Memory test
0x20C+4k   ``BIST_SRAM<k>``      RO     0             see Memory test, k = 0 to 5
========== ===================== ====== ============= ======================================

Unused bits read 0 and are ignored on write. ``CTRL`` and ``BIST_CTRL`` read 0. An address
that is not in the map, and a write to a read-only register, end with
``apb_pslverr``.

``STATUS`` fields:

===== ===================== ===================================================
bit   field                 meaning
===== ===================== ===================================================
0     ``UPDATE_PENDING``    a copy is requested and not yet acknowledged, or an
                            automatic copy is owed while the core runs and
                            ``CONFIG_DIRTY`` is clear
1     ``SNAPSHOT_PENDING``  a snapshot is requested and not yet acknowledged
2     ``CORE_RESET``        the APB side sees ``rst_core_n`` low
3     ``CONFIG_DIRTY``      a configuration register was written since the last
                            ``UPDATE``
4     ``CONFIG_LOADED``     the core holds a loaded configuration, low from each
                            copy until its guard window has passed
5     ``CORE_IDLE``         the walker is between lines and the pipeline is
                            empty
6     ``SNAPSHOT_VALID``    a snapshot has completed since either reset
===== ===================== ===================================================

Bits 4 and 5 cross from ``clk_core`` through synchronizers and lag the core by
up to three ``pclk`` cycles.


Configuration update
--------------------

Software writes the configuration registers and then writes ``CTRL`` with
``UPDATE`` set. The copy lands at the next line boundary at which the
pipeline is empty, or at once if the walker is waiting for heads.
``UPDATE_PENDING`` falls when it has landed. The walker starts no line before
the first copy after a core reset.

Outcomes where requests meet:

================================================ ==============================================
case                                             outcome
================================================ ==============================================
configuration write while ``UPDATE_PENDING``     ends with ``apb_pslverr``, nothing written
automatic copy pending (after either reset)      ``UPDATE_PENDING`` is high, so configuration
                                                 writes end with ``apb_pslverr`` until it lands;
                                                 a core reset drops it, and it is owed again
                                                 once the core runs, unless the dirty flag is
                                                 set
configuration write while ``CORE_RESET``, no     completes without error and sets the dirty
``UPDATE`` pending                               flag, which then holds the automatic copy
                                                 back until ``UPDATE``
``UPDATE`` while ``UPDATE_PENDING``              no effect, completes without error
``UPDATE`` and ``SNAPSHOT`` in one write         both are requested, in either order
``UPDATE`` while ``CORE_RESET``                  completes without error and clears the dirty
                                                 flag; ``UPDATE_PENDING`` is high until the
                                                 copy is made, once the core leaves reset
``UPDATE`` and ``SNAPSHOT`` while ``CORE_RESET``  the whole write ends with ``apb_pslverr``
update against a line start                      the line does not start while a copy is
                                                 pending; the copy lands first
copy while the APB side is reset                 the copy is discarded (``CONFIG_LOADED``
                                                 stays low) and repeated after ``presetn``
================================================ ==============================================


Counter snapshot
----------------

Writing ``CTRL`` with ``SNAPSHOT`` set copies every counter at one
``clk_core`` edge into the snapshot bank. ``SNAPSHOT_PENDING`` falls and
``SNAPSHOT_VALID`` rises when it has landed. Counter registers read the bank.

================================================ ==============================================
case                                             outcome
================================================ ==============================================
counter read while ``SNAPSHOT_PENDING``          ends with ``apb_pslverr``
counter read while ``CORE_RESET``                ends with ``apb_pslverr``
``rst_core_n`` falls before the first            ends with ``apb_pslverr``; a later fall
access-phase edge of a counter read              returns the snapshot from before the reset
``SNAPSHOT`` while ``SNAPSHOT_PENDING``          no effect, completes without error
``SNAPSHOT`` while ``CORE_RESET``                ends with ``apb_pslverr``
snapshot during counting                         an event in the snapshot cycle is counted
                                                 after the copy, so it appears in the next
                                                 snapshot
================================================ ==============================================

A counter read with no snapshot since the core reset returns 0.


Resets
------

================================================ ==============================================
case                                             outcome
================================================ ==============================================
``rst_core_n`` low                               ``head<h>_tready`` and ``line_tvalid`` low
                                                 from the first edge, and for two
                                                 ``clk_core`` cycles after release
``rst_core_n`` during a head transfer            the beat is lost; sources restart at a
                                                 profile boundary, all on the same profile
``rst_core_n`` during a line transfer            the line is not completed, no ``line_tlast``
``presetn`` low                                  ``apb_pready`` low
first two ``pclk`` cycles after ``presetn``      ``CORE_RESET`` reads 0 and the automatic copy
                                                 is owed, so a configuration write ends with
                                                 ``apb_pslverr``; a core still in reset shows in
                                                 ``CORE_RESET`` from the third cycle
``presetn`` during an update or snapshot         the core drops its acknowledge; the copy
                                                 repeats with reset values after release
================================================ ==============================================


Sort-buffer port
----------------

A merge read and a window write meet on one SRAM port. The read wins, and the
write waits in the window. A waiting write delays the head's ``tready`` but
never changes which points are kept or their order.


Head enable
-----------

A disabled head keeps ``head<h>_tready`` low and is cleared. After it is
enabled, its source must start on the profile that the other heads' sources
will have their next unread profile on; the plain way is to restart every
source together (see the specification, section Head enable).


Memory test
-----------

The block tests its six SRAMs at speed with a March C- through the SRAMs'
BIST ports, started and read over APB. The SRAMs are numbered k = 0 to 3 for
the sort buffers of heads 0 to 3, 4 for line SRAM 0 and 5 for line SRAM 1.
A test runs only from an idle core and leaves the configuration, the counters
and the line order as they were. The SRAM contents are undefined afterwards,
which is harmless because every half and every line SRAM is empty when a test
may start.

The march has six elements, each over all 512 addresses, one operation a
cycle:

======= ========= =================
element order     operations
======= ========= =================
0       up        write 0
1       up        read 0, write 1
2       up        read 1, write 0
3       down      read 0, write 1
4       down      read 1, write 0
5       up        read 0
======= ========= =================

"0" and "1" stand for the background and its inverse. The march runs once
with the solid background (background 0, every bit 0) and once with the
checkerboard (background 1, bit i of the word at address a is i[0] XOR a[0],
0xAAAA_AAAA_AAAA_AAAA at even addresses). SRAMs 0 to 4 run both passes
together, then SRAM 5 runs both alone, because the two line SRAMs share one
read capture register. A pass is 5,120 cycles, and the test 20,480 operation
cycles. Every write writes all 64 bits.

From the edge at which the core accepts the start to its acknowledge the test
takes 20,486 ``clk_core`` cycles (170.7 us at 120 MHz): the operations and six
cycles of pipeline. With ``pclk`` at 50 MHz ``BUSY`` stays high for about
8,543 ``pclk`` cycles after the ``START`` write, and for about 10 after a
refused start.

A read fails when any of its 64 bits differs from the expected word. Each
SRAM keeps a fail flag and the element, background and address of its first
failing read. The block also keeps the first failing read of the whole test,
in time order; where several SRAMs fail in the same cycle, the lowest number
is taken. A comparator-check test (``CHECK`` set with ``START``) runs the same
march with every expected read word inverted, so every read must fail: all
six SRAMs fail with element 1, background 0 and address 0, and ``BIST_FIRST``
names SRAM 0.

Software starts a test and waits for it like this:

#. Write ``BIST_CTRL`` with ``START`` (and ``CHECK`` for a comparator check).
#. Poll ``BIST_STATUS`` until ``BUSY`` is low.
#. If ``REFUSED`` is set, the core was busy and nothing ran. Let traffic stop
   and start again.
#. Otherwise ``DONE`` is set. ``PASS`` says that no SRAM failed, ``FAIL``
   names the failing SRAMs, and ``BIST_FIRST`` and ``BIST_SRAM<k>`` give the
   first failing reads.

``BIST_STATUS`` fields:

====== ============== ======================================================
bit    field          meaning
====== ============== ======================================================
0      ``BUSY``       a start was written and the core's answer has not yet
                      crossed back
1      ``DONE``       the last start ran a test to its end
2      ``REFUSED``    the last start found the core busy, and nothing ran
3      ``PASS``       ``DONE`` and no SRAM failed
4      ``CHECK``      the last test was a comparator check
13:8   ``FAIL``       bit 8 + k is set when SRAM k failed
====== ============== ======================================================

Bits 13:1 read 0 while ``BUSY`` is high, and after either reset until a start
has been answered. A refused start leaves ``CHECK``, ``FAIL``, ``BIST_FIRST``
and ``BIST_SRAM<k>`` at 0. ``BIST_FIRST`` holds the first failing read of the test in bit 31
(``VALID``, a read failed), bits 26:24 (SRAM), bits 18:16 (element), bit 12
(background) and bits 8:0 (address). ``BIST_SRAM<k>`` holds SRAM k's first
failing read in the same fields, with bit 31 (``FAIL``) in place of ``VALID``
and bits 26:24 reading 0. Both read 0 when nothing failed, and until a start
has been answered since either reset.

The start crosses to ``clk_core`` on a four-phase request and acknowledge of
its own, with ``CHECK`` held still while the request is high. The results
change only between a start request reaching the core and its acknowledge,
and the APB side reads them only when ``BUSY`` is low, so a result read needs
no wait state.

On a start request the core first holds every ``head<h>_tready`` low and waits
two cycles, so that no beat is accepted on the edge at which the decision is
made. It then judges the core idle: no beat in any head register or sort
window, no point in any sort-buffer half and no half closed, even by an empty
profile, the walker and the pipeline empty,
both line SRAMs free, the output FIFO and its reads empty and ``line_tvalid``
low. If the core is idle, the test runs and ``head<h>_tready`` stays low to its
end. If not, the start is refused and ``head<h>_tready`` is released at once,
four cycles after it fell. A profile whose beats so far all carried
``no_point`` leaves nothing in the window, so it does not make the core busy.
The test does not touch it, and it continues after the test.
``line_tvalid`` is never forced low, because a valid beat must not be
withdrawn. Configuration copies wait from the request until the test ends.

Outcomes where requests meet:

================================================ ==============================================
case                                             outcome
================================================ ==============================================
``START`` while ``BUSY``                         ends with ``apb_pslverr``, nothing changes
``START`` while ``CORE_RESET``                   ends with ``apb_pslverr``, nothing changes
``BIST_FIRST`` or ``BIST_SRAM<k>`` read while    ends with ``apb_pslverr``, reads 0
``BUSY``
start while a profile arrives or is held         refused; the profile completes as if no
anywhere in the core                             request had come, ``tready`` low for four
                                                 cycles
start while a line beat waits under              refused; the beat and its ``line_tlast`` stay
``line_tready`` low                              valid
start while a configuration copy is pending      the test runs first if the core is idle, and
                                                 the copy lands after it
``UPDATE`` or configuration write during a test  accepted as usual; the copy lands after the
                                                 test
head beats offered during a test                 not accepted, ``tready`` stays low
snapshot during a test                           served as usual
``rst_core_n`` during a test                     the test ends at once with the BIST ports
                                                 released, ``BUSY`` and ``DONE`` clear on the
                                                 APB side once it sees ``CORE_RESET``; a
                                                 result read in the two ``pclk`` cycles
                                                 before can return a mix of old and cleared
                                                 bits
``presetn`` during a test                        the core ends the test within four
                                                 ``clk_core`` cycles of seeing the reset,
                                                 the APB side clears, ``DONE`` reads 0
first profile after a test                       processed as if no test had run
================================================ ==============================================
