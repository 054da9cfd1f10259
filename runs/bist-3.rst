Third run with the memory test: anchors before placement, global routing reserve
================================================================================

Run: ``make signoff`` on commit b157009 (memory-test anchors fixed during
global placement), 8 threads, from placement. It stopped in global routing.

The anchors worked as planned: the controller's registers sat in the gap at
the centre band (x 1,262 to 1,361 um, y 590 to 760 um), the line SRAMs' pin
registers in channel C under their pins (y 522 to 541 and 813 to 832 um),
and the half perimeter of the other nets fell from 1,804,587 um in the second
run to 1,729,665 um (release 1.2: 1,736,672 um). After the clock tree,
repair ended at setup +0.072 ns and hold +0.039 ns at the slow corner.

Global routing still ended over capacity, with 98 cells::

    Metal2          165806         75035           45.25%             0 /  0 /  0
    Metal3          411533        188410           45.78%             2 /  0 / 38
    Metal4          408015         62576           15.34%             0 /  1 /  5
    Metal5          510028         77135           15.12%             3 /  0 / 55
    Total          1495382        403156           26.96%             5 /  1 / 98

The overflow lay in the same two places as in the second run, almost all of
it horizontal: the top of the gap above head SRAM 3's east end and the west
end of channel B. Neither is where the controller now sits. Both lie on the
way from the head SRAMs to the APB registers in the north east, which now
read about 100 result bits from the compare units, and channel B carries
the pin and result traffic of two head SRAMs. Total demand rose from 323,675
in release 1.2 to 403,156, while Metal3 and Metal5 stayed below half full
over the block.

Fix, in three steps on the same placement and clock tree (only global
routing reran each time):

- Reserves of 0.25 on Metal3 (was 0.35) and 0.05 on Metal5 (was 0.1) left
  four cells one track over, all in channel B at x 680 um.
- A smaller reserve over channel B alone (``set_global_routing_region_adjustment``)
  lowered that channel's capacity instead of raising it, and with 100 rounds
  the reroute spread into thousands of vertical overflows over the SRAMs. It
  was stopped and taken out.
- Reserves of 0.2 on Metal3 and none on Metal5 left one net
  (``net16284``, a placement buffer north of line SRAM 1 feeding logic in
  channel C) one track over in a gcell of zero horizontal capacity at head
  SRAM 2's east edge. With 60 rounds of congestion-driven reroute instead of
  30, global routing ended with no overflow after 36 rounds::

    Metal2          165806         79643           48.03%             0 /  0 /  0
    Metal3          492500        202599           41.14%             0 /  0 /  0
    Metal4          408015         52930           12.97%             0 /  0 /  0
    Metal5          584789         61012           10.43%             0 /  0 /  0
    Total          1651110        396184           24.00%             0 /  0 /  0

That run went on to detailed routing as release 1.3's record run
(``release-1.3.rst``).
