First placement on the designed floorplan
=========================================

Run: ``make clean-flow ci`` at commit d0c93cd (window depth 12), 8 threads.
Synthesis 42 s, floorplan 40 s, global placement with cloning and scan
stitching 3 min 35 s.

The core is 2,174.88 by 1,360.80 um (aspect 1.598) in a die of 2,194.08 by
1,383.48 um, sized from the mapped area with flops at their scan size for 52%
starting utilization. The floorplan check read 53.3%, the difference being
about 1,700 tie cells on the SRAMs' BIST pins, which the sizing hook does not
count. The picture (``placement-w12.png``) shows the head SRAMs in facing
pairs in the west column, the line SRAMs in the east column, the head logic
in the west band and the centre band and channel C filled.

From ``3_placed_timing.rpt`` (slow corner, estimated wires, ideal clocks, scan
flops, clock gates, 5% OCV, uncertainty):

::

  setup WNS 0.218 ns, TNS 0.000 ns, 0 failing endpoints
  hold WNS -0.62 ns (before clock tree and hold repair)
  fanout: 48 flops cloned into 105 clones by the 24-sink rule, none by slack
  scan: 8 chains of 873/873/873/874/873/873/874/247 flops

Stage arrivals (ns) at the interpolation stage registers:

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
1     2     3     4     5     6     7     8     9     10    11
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
5.58  7.47  7.48  7.15  7.50  7.47  6.60  4.21  6.12  5.19  8.19
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The spread is 3.98 ns against the limit of 2.08 ns. The division stages carry
two 21-bit subtract-and-select steps in series, stage 8 only the carry-save
rows of the first multiply, and stage 11 the top of a 48-bit carry-propagate
add with saturation and the lane drive. The fix moves carry-propagate work
into stages 8 and 10 and shortens the division steps; it is recorded with its
own run.

The block's worst setup path ends in the selected-bracket register
(``stage0_x1``, 0.07 to 0.2 ns of slack between runs): the walker's left
points and fronts, the pair checks and the priority select in one cycle.
