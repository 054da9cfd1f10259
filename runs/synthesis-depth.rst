First synthesis and the window depth
====================================

Run: ``make synth`` at commit 84eb2f7 (depth 12), and the same flow with
``VERILOG_TOP_PARAMS="SORT_WINDOW_DEPTH 8"`` and ``16`` into their own work
folders. Counts are from ``scripts/synth_cells.tcl`` on ``1_synth.odb``,
SRAMs apart.

===== ======== ================ ============ ====== ===========
W     cells    without buffers  area (um2)   flops  clock gates
===== ======== ================ ============ ====== ===========
8     36,614   29,257           535,279      5,535  74
12    43,055   34,181           616,364      6,255  90
16    49,584   39,541           695,826      6,975  106
===== ======== ================ ============ ====== ===========

Each window entry adds about 300 cells and 45 flops a head. The planned size
is about 31,000 cells, and depth 8 comes nearest it, so the window depth is
8 from commit 325fbdd on. The count stays above the architecture's 27,000
cells before scan because the interpolation pipeline takes about 8,000 cells
where 3,000 were planned: carry-save rows for both multiplies and a 20-bit
remainder through six division stages.

The bench was run again at depth 8 (``signoff run --only lock,design,bench``,
all 14 items passed, ``bench_cycles_per_profile=3079``). One directed case,
the displacement by W + 1, had moved a point past the closing beat at depth 8
and was corrected in the bench.
