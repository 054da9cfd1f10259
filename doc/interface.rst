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
========== ===================== ====== ============= ======================================

Unused bits read 0 and are ignored on write. ``CTRL`` reads 0. An address
that is not in the map, and a write to a read-only register, end with
``apb_pslverr``.

``STATUS`` fields:

===== ===================== ===================================================
bit   field                 meaning
===== ===================== ===================================================
0     ``UPDATE_PENDING``    a copy is requested and not yet acknowledged, or an
                            automatic copy is owed while the core runs
1     ``SNAPSHOT_PENDING``  a snapshot is requested and not yet acknowledged
2     ``CORE_RESET``        the APB side sees ``rst_core_n`` low
3     ``CONFIG_DIRTY``      a configuration register was written since the last
                            ``UPDATE``
4     ``CONFIG_LOADED``     the core holds a loaded configuration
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
                                                 writes end with ``apb_pslverr`` until it lands
``UPDATE`` while ``UPDATE_PENDING``              no effect, completes without error
``UPDATE`` and ``SNAPSHOT`` in one write         both are requested, in either order
``UPDATE`` while ``CORE_RESET``                  completes without error and clears the dirty
                                                 flag; the copy is made once the core leaves
                                                 reset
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
``rst_core_n`` falls during a counter read       ends with ``apb_pslverr`` (the three wait
                                                 states cover the synchronizer)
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
