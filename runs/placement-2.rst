Placement at window depth 8
===========================

Run: ``bash .ci/run`` (``make ci``, 8 threads) in a clean clone at commit
7c19a8c, with an empty home folder; the whole CI run took about 10 minutes
and passed.

Synthesis gave 36,182 standard cells (28,876 without buffers, 471,599 um2),
5,485 flops and 74 clock gates. The floorplan hook sized the core at 2,113.92
by 1,323.00 um (aspect 1.598, 2,796,716 um2) for 51.9% by its own count; the
placed check read 53.1%, the difference being the tie cells on the SRAMs'
BIST pins. The west band is 444 um. Picture: ``placement-w8.png``.

::

  setup WNS -0.315 ns, TNS -8.201 ns, 56 failing endpoints
  hold WNS -0.632 ns (before clock tree and hold repair)
  Fanout: cloned 153 flops into 233 clones, largest left 23 sinks (plus scan)
  scan chains: 8 chains of 781/782/781/782/781/782/782/247 flops

The failing endpoints are the walker's paths into the selected-bracket
register and the sort buffers' write registers; both run through flops that
the fanout script has cloned behind a new inverter (``fanout-2.rst``). The
bound for placed setup, -0.42 ns (5% of the period), is met.

Stage arrivals (ns):

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
1     2     3     4     5     6     7     8     9     10    11
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
5.13  7.30  7.29  7.23  7.30  7.39  6.84  4.56  5.93  6.53  7.57
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The spread is 3.01 ns against 2.08 ns. The pipeline change of commit 197cddb
moved carry-propagate work into stages 8 and 10 and took the spread from
3.56 to about 3.0 ns; stage 8 stays about 2.8 ns below the division stages,
which hold two restoring steps each. This target is open.
