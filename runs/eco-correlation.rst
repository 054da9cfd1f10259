ECO estimate against sign-off
=============================

In the clean-checkout run of d0e995a (``route-5.rst``) the first ECO round
ended with an estimated setup slack of +0.060 ns at the slow corner, and the
extraction of the database it wrote measured -0.367 ns. The second round then
did most of the closing. This record follows one of the worst paths through
both timings, names the cause and gives the figures before and after the fix
(commits f0725e5 and ec884ed).

Both sides use the same extraction. ``flow/extract.tcl`` run on the final
database of route-5 wrote a slow SPEF equal, apart from its date line, to the
one sign-off extracted for that run (45,470 nets). Libraries, the 5% derates,
uncertainty and propagated clocks are the same in the ECO session and in
sign-off, so the comparison below is between the ECO's estimate and sign-off's
extraction.

The path
--------

``u_merge.g_head[3].read_slot[2]`` (clone 2) to ``u_merge.rd_req[3]`` (clone
2), slow corner. The ECO column is the ECO's own report at the end of round
1 (a rerun of round 1 on the routed database of route-5, which repeated the
run's database byte for byte). The extracted column times the database that
the round wrote, on extracted wires.

=========================================== ========= ========= ==========
pin                                         ECO       extracted difference
=========================================== ========= ========= ==========
read_slot clone 2 /CLK (launch latency)     2.917     2.922     +0.005
read_slot clone 2 /Q (70 fF, 89 fF)         3.439     3.485     +0.046
wire20742/X (net20741: 46 fF, 274 fF)       4.122     4.199     +0.077
fanout18781/A (end of net20741)             4.135     4.381     +0.247
fanout18781/X (input edge 0.06, 0.39 ns)    4.361     4.774     +0.413
_56675_/B                                   6.307     6.702     +0.395
_56815_/B (20 stages on untouched nets)     8.569     8.964     +0.395
place14263/X (115 fF, 148 fF)               9.721     10.194    +0.473
rd_req[3] clone 2 /D (data arrival)         11.024    11.467    +0.443
capture latency less CRPR                   2.905     2.917     +0.012
library setup                               0.331     0.329     -0.002
slack                                       +0.060    -0.367    -0.427
=========================================== ========= ========= ==========

Times are arrivals in ns at the slow corner. Stages on nets that the round
left alone carry their extracted parasitics on both sides and agree to the
picosecond. Clock latency and the setup time differ by 12 ps at most. Of the 0.43 ns, 0.37 ns lies on one net the round changed, net20741,
from ``wire20742`` to ``fanout18781``, which repair had resized from
``sg13g2_buf_2`` to ``sg13g2_buf_4`` and moved by 4 um: 44 ps in the
buffer driving it, 169 ps in the wire, and 166 ps in the next buffer, whose
input edge was six times slower than estimated.

Cause
-----

A net that repair changes loses its extracted parasitics and gets the
estimate underneath. The flow had a placement estimate there, a Steiner tree
of straight wires at the platform's nominal RC. net20741 runs from y = 1,054
um to y = 805 um at x = 891 um, straight across the SRAM of sort buffer 2 (y
847 to 1,038 um, x 466 to 1,251 um). Nothing vertical crosses an SRAM strip:
the SRAMs block Metal1 to Metal4, Metal5 runs horizontally, and TopMetal1
carries the supply. The router took the net round the strip's end, 1,238 um
of wire for 250 um between the pins, and it came out at 274 fF against the
estimate's 46 fF.

Over the whole database, two-pin nets that stay clear of the SRAMs extract at
0.160 to 0.190 fF per um of pin distance (median), close to the estimate's
0.173. Two-pin nets whose pins lie on both sides of a strip extract at 0.39
fF per um (150 to 400 um apart), and the placement estimate gives 0.44 of
their extracted capacitance (median, 0.27 at the tenth percentile). The
estimate also had no corner scale, while sign-off takes 1.12 times the
nominal capacitance at the slow corner.

Fix
---

Adopted (commit f0725e5, flow of release 1.0):

- Estimates take sign-off's corner scales (1.12 slow, 0.88 fast) and the
  technology LEF's cut resistances, from one file that extraction also reads
  (``flow/parasitics.tcl``).
- The first round estimates changed nets from their global routes, which go
  round the SRAMs. The incremental global-routing session now opens before
  the estimate, and the router keeps the routes of changed nets up to date.
- The second round estimates by placement (see the attempts below).
- Every round writes the slack of every endpoint at its start and at its end
  (setup at slow in function mode, hold at fast), and
  ``scripts/eco_correlation.py`` compares the 100 worst setup and 100 worst
  hold endpoints of the estimate with another measure. The Makefile reports
  round 1 against the start of round 2. The own check ``eco correlation``
  holds the last round's estimate to sign-off's timing of the final layout,
  within 50 ps at each of those endpoints. The script failed, as it should,
  on a report set against another layout (round 1's database against the
  final sign-off: largest difference 660 ps) and on an unparsed line.

Round 1 against the extraction of its own result, on the routed database of
route-5, 100 worst setup endpoints of the estimate (ns, and ps for the
differences):

=============================================== ========= ======== ====== ======== ===========
ECO settings                                    estimated measured mean   largest  within 50 ps
=============================================== ========= ======== ====== ======== ===========
before: placement estimate, nominal RC          +0.060    -0.367   -153   -430     24
placement estimate, corner scale, LEF cuts      +0.090    -0.181   -109   -342     30
global routes, corner scale, LEF cuts (adopted) +0.050    -0.080   +18    +202     36
=============================================== ========= ======== ====== ======== ===========

Hold agreed within 45 ps at all 100 hold endpoints in every case. Global
routes estimate short nets at about twice their extracted capacitance (the
grid cell is coarse), so the first round now errs on the pessimistic side.
The second round now starts at -0.080 ns instead of -0.367 ns. It added 15
cells and touched 38 nets (2 and 35 before), and the final setup slack at
sign-off is +0.093 ns against +0.087 ns.

The last round against sign-off, release 1.0
--------------------------------------------

The second round's estimate against sign-off's timing of the final layout
(the record run of the release build, which the release run repeats byte for
byte, see ``release-1.0.rst``):

======================== ========= ======== ====== ======== ===========
                         estimated sign-off mean   largest  within 50 ps
======================== ========= ======== ====== ======== ===========
setup, 100 worst         +0.066    +0.093   +11    +69      69
hold, 100 worst          +0.051    +0.035   -2     -16      100
======================== ========= ======== ====== ======== ===========

The worst setup slack lay 27 ps from sign-off's, but the largest single
difference was 69 ps, on ``u_buffer2.write_data[29]`` (estimated +0.363 ns,
+0.432 ns at sign-off), so the own check failed. On that path the net
``_14957_`` (``_37803_`` to ``_37806_``) carried 42 ps of the difference: it
extracted at 8.29 fF at the round's start and at 5.94 fF in the final
layout. Release 1.0's record put this down to the round's routing moving the
net; that was read from the extracted figures only, and it was wrong (see
below).

Three attempts at the second round missed as well:

- Global routes in the second round too. Repair stopped with RSZ-0074
  ("Failed to build tree from global routes for pin 'wire18553/X' and net
  'net18552' ... found route to 2 pins, expected 3"): the first round's
  database keeps guides that no longer reach every pin of some nets, and a
  fresh global routing of a routed database routes nothing (GRT-0014, 0
  nets). With repair_design left out (its only misses were clock pins) the
  round ran, and 97 of the 100 endpoints lay within 50 ps of its extraction,
  but ``u_merge.rd_req[3]`` was 250 ps optimistic: a changed net on that
  path had a guide that missed a pin (EST-0026), so its estimate lacked the
  wire.
- Extracted parasitics read again, after repair, for every net that repair
  left with the same pins on cells of the same master and place (repair
  estimates each net it tries, even when it undoes the trial). read_spef
  drops the parasitics of every net its file leaves out, so the changed
  nets then had no wire at all (``rd_req[3]`` 245 ps optimistic, commit
  3585d09). With those nets estimated again the 100 endpoints came out as
  in the table above, so the change was taken back (commit ec884ed).
- A placement estimate with the corner scale in the second round, as in the
  table above.

The second round traced again
-----------------------------

The timings below on merged or other parasitics were made with
``scripts/eco_measure.tcl`` (endpoint slacks as the ECO writes them) and set
against sign-off's tables or an extraction with ``scripts/eco_correlation.py``;
merged SPEFs with ``flow/spef_merge.py``, coupling figures with
``scripts/coupling_kept.py``. Comparisons with release 1.0's own estimates
and extractions keep the routing stage's SDC (``MEASURE_ROUTE_SDC=1``), as
that flow's ECO did; comparisons with sign-off's tables from the release 1.1
flow read the SDC again.

Everything below was run on the release 1.0 build (fresh clone of ec884ed):
its round 1 database ``5_4_eco`` and its extraction, its round 2 database
``5_5_eco`` and sign-off's SPEF and timing of it.

- ``_14957_`` has the same wire, shape for shape (25 shapes), before and
  after the second round. Its capacitance fell because a neighbour that the
  round rewired no longer ran beside it.
- The round changed 38 nets (new pins, or new or resized cells); 95 wires
  differ in their shape count between its input and its output, and 214
  nets extract more than 1 fF differently. Most of those keep their wires:
  ``net19725`` went from 195.6 to 160.1 fF with its wire unchanged, because
  51 fF of it was coupling to ``scan_port18506``, a changed net whose 177 fF
  detour the round replaced by a 10 fF wire.
- Timing of the final layout with a SPEF that gives the 38 changed nets
  their final extraction and every other net its extraction from the
  round's start: the round's estimate lies within 24 ps of it on the 100
  worst setup endpoints, and it lies 61 ps from the final extraction. The
  changed nets' own estimate is therefore good; what the estimate misses is
  the unchanged nets' coupling to wires that the round takes up.
- Set against sign-off's tables (each endpoint's worst over the modes),
  one more difference showed: ``u_out.read_slot[1]`` (clone 3) from the
  input ``line_tready``, 53 ps. Port budgets count from a register whose
  clock arrives at the mean (``flow/pool_hmr.sdc``). Sign-off picks that
  register on the layout it times (``u_interp.stage1_divisor[1]`` at the
  slow corner); the ECO read the SDC written at the routing stage, which
  kept the register picked there on estimated clock wires
  (``u_window2.g_entry[7].stored[19]``).

Held routing, tried and taken back (commit 7bb6d1a): the second round routed
its changed nets with every other net held (its wire kept aside, its shapes
as special wires, the net marked special), so that the router could not
move them. The detailed router otherwise starts over the whole die (587
violations in its first pass after a change of 15 cells). With nets held,
a second routing run in the same session stopped with DRT-0218 on nets that
the first run had held, and without clearing the pins' access points the
router crashed writing them back (``odb::dbITerm::setAccessPoint``); so each
run needed a session of its own, started again from the same database with
the blocking nets routed too. On the release 1.0 round 2 it converged in
three sessions and changed 27 wires instead of 95, but its estimate still
lay up to 61 ps from its extraction (98 of 100 within 50 ps), since the
changed nets' new wires still alter their neighbours' coupling. With the
couplings below dropped as well it came to 37 ps; with the couplings dropped
and the router left free, 33 ps. Held routing gave nothing on this target,
so it was taken back.

Adopted (commits d245eba and 5106776, flow of release 1.1):

- The round's estimate comes after every decision of the round (repair,
  legal placement, the incremental global routing) and before its detailed
  routing; it changes nothing in the layout. The round writes its estimate
  for every net (``estimate_parasitics -spef_file``, from global routes and
  from placement) and ``flow/spef_merge.py`` builds the round's parasitics:
  nets that gained or lost pins take their global routes, or the placement
  estimate where they have none; every other net keeps its extraction,
  including a changed net that keeps its pins (its cells resized or moved),
  since the router joins the same pins again; and every net loses its
  coupling to the changed nets, whose wires the round takes up.
- The round reads the SDC again once the extracted wires are in, and again
  before its estimate, so that the port budgets count from the register
  that sign-off would pick. This second change alters the layout: rerun on
  the release 1.0 round 1 database, the second round saw the worst
  fast-corner hold slack at 0.036 ns instead of 0.048 ns (sign-off had
  measured 0.035 ns, on a ``line_tdata`` output), below the flow's hold
  margin of 0.05 ns, and added 63 cells instead of 15.

The last round against sign-off, release 1.1
--------------------------------------------

The layout of release 1.1 was made by the flow of d245eba in the record run
(``make signoff SIGNOFF_FLAGS=--record``, stages before the ECO taken from
the release 1.0 build by content digest). Commit 5106776 changes only the
estimate: its second round, rerun on the record run's round 1 database,
wrote a database equal byte for byte to the record run's. The release run
(``release-1.1.rst``) repeats the layout from a fresh clone of 5106776.

Each estimate below is of the same second round, set against the record
run's sign-off tables (each endpoint at its worst over the modes), 100 worst
setup and 100 worst hold endpoints of the estimate (ps):

========================================= ============ ========== ============= ===========
estimate of the second round              setup within setup mean setup largest hold largest
========================================= ============ ========== ============= ===========
d245eba: after repair, placement estimate 98           -10        -221          +18
global routes for every changed net       79           -19        -88           +18
5106776: nets keeping their pins          98           -3         -63           +18
========================================= ============ ========== ============= ===========

(The middle row is the estimate of 5106776 with every changed net counted
as rewired, from a rerun of the round before that distinction was made.)
All 100 hold endpoints lie within 50 ps in each row. The worst setup slack
is estimated at +0.088 ns, and sign-off measures +0.083 ns; the worst hold
slack at +0.034 ns, sign-off +0.048 ns. Within 50 ps on 98 of the 100 worst setup endpoints
and on all 100 hold endpoints, the target is missed on two: the register
``u_merge.rd_req[3]`` and its clone, 63 ps optimistic.

What limits it: both paths run from ``wire20681`` over the net
``net20680`` to the hold buffer ``hold20970``, and the buffer's delay
follows the net's load and edge. The round left ``net20680`` alone. Its wire is the same shape for shape before and after the round, and
it extracts at 179.7 fF before and 177.6 fF after; the estimate gave it
144.0 fF, having dropped 36 fF of coupling to ``u_buffer2.u_sram.din[37]``,
a net the round rewired whose new wire still runs beside it. Elsewhere the
same rule is right: ``net19725`` lost 51 fF of coupling in the final layout
when ``scan_port18506`` was rewired, and ``_14957_`` lost its coupling to a
net whose cells were only resized (keeping the couplings to such nets
brought back that miss, +69 ps at ``write_data[29]``, 93 of 100 within). An
estimate made before detailed routing cannot tell which neighbours the
router will move; the own check ``eco correlation`` therefore stays failed,
and the item stays in ``signoff/pending`` with these figures.

How much coupling survives a round, measured on both releases' second
rounds (unchanged nets' coupling to the changed nets, extracted at the
round's start and in the final layout, slow corner): release 1.0, 590 nets,
1,235 fF before and 772 fF after (62% kept); release 1.1, 663 nets, 1,307 fF
and 843 fF (65%). Per net it is nearly all or nothing: ``net19725`` 57 fF to
0, ``net20680`` 36 fF to 32 fF. Keeping 62% of every such coupling (the
fraction of release 1.0, with the option ``--kept 0.62`` of
``spef_merge.py``, which the flow leaves at 0) and timing release 1.1's second round with it gave 93 of 100 setup
endpoints within 50 ps, largest +56 ps, hold within 6 ps: an average cannot
serve nets that lose all or nothing, and the flow keeps none.

Guide coverage, tried and not adopted
-------------------------------------

Commit 1043157. If the router keeps a rewired net near its old wire, the
couplings along that stretch survive. The round's global routes show where
each changed net will run, so each coupling between an unchanged net and a
changed net can be kept in the share that the changed nets' new guides
cover of the stretch where the changed net's old wire ran beside the
unchanged one (same layer and direction, centre lines at most 1.5 um apart).
``scripts/wire_shapes.tcl`` writes the shapes and guides, and
``scripts/guide_coverage.py`` the fractions, which ``spef_merge.py
--kept-pairs`` applies (the flow does not).

On release 1.1's second round (799 couplings of 1,092 unchanged nets to the
52 changed nets, 1,307 fF before the round; after it 1,208 fF, of which
843 fF on the same nets and the rest on nets that had none), set against
each unchanged net's coupling to changed nets in sign-off's extraction:

======================== ================ ================== =================
guess                    error summed, fF nets over 10 fF off nets over 5 fF off
======================== ================ ================== =================
all kept                 1,469            43                 82
none kept (the flow)     1,208            33                 70
guide fraction kept      909              25                 55
======================== ================ ================== =================

The guides are right on the long detours that vanish (``net19725``,
``net20696``, ``net20782``: no cover, and all their coupling went) and on
``net20680`` (full cover; 35.7 fF before, 32.0 fF after). Timed against the
record run's sign-off tables, the estimate with the guide fractions puts
``u_merge.rd_req[3]`` 17 ps optimistic instead of 63 ps, but the recovery
checks of the reset tree behind ``place16110`` go from 48 ps to 54 ps
pessimistic: 94 of the 100 worst setup endpoints within 50 ps, largest
+54 ps at ``u_merge.g_head[2].write_slot[3]`` (hold within 13 ps). That
tree's net ``net16109`` kept its pins and its extracted 264.8 fF load in
the estimate; the round gave it a new route that came out at 223.5 fF
(slow corner, pin loads included). Its two largest neighbours lost 41 fF of
coupling each, and the guides show that too, but taking the same fractions
off the changed nets' own side as well (``--both-sides``) made the estimate
optimistic everywhere: ``net16109`` came to 160.6 fF, and ``net15310``,
which also kept its pins, 51.3 fF against 89.3 fF at sign-off, since the
new routes found other neighbours. That gave 79 of the 100 endpoints within
50 ps, largest -116 ps on the reset tree and 86 to 89 ps on the read-slot
paths: a net's own load follows its length, not whom it runs beside.
Timings with the guide fractions were made with ``eco_measure.tcl``
(``MEASURE_PATHS`` for the loads quoted). Every estimate of the
second round made before its detailed routing has missed the target on
some endpoints: placement (-221 ps), global routes for every changed net
(-88 ps), the extraction with couplings to changed nets dropped (-63 ps),
kept for nets that keep their pins (+69 ps) or kept at 62% (+56 ps), and
the guide fractions (+54 ps).

A third round
-------------

The error of a round's estimate follows what the round changes. The second
round of release 1.1 buffers SRAM inputs and hold paths next to long nets
(21 cells, 52 nets, 42 of them with new pins), and the router then moves
their neighbours. The flow therefore runs a third round (commit a64133b):
it starts, like the second, from the extraction of the round before, on a
layout that is already closed, and repairs only what the flow's own margins
still ask. On release 1.1's layout it added one slew buffer and two hold
buffers (3 cells, 6 nets), raising the fast-corner hold from +0.048 ns to
+0.050 ns, the flow's hold margin; the slack of the worst setup endpoint
stayed at +0.083 ns. Its estimate, made before its detailed routing as in
the other rounds, lay within 3 ps of the extraction of its result on the
100 worst setup and the 100 worst hold endpoints (rerun of the round on the
release 1.1 database at 4 threads; the record run below, at 8 threads,
wrote the same database byte for byte, MD5 of ``5_6_eco.odb``
9803be55fa7ac25a243fb65b9b6c373e).

The record run of a64133b (``make signoff SIGNOFF_FLAGS=--record`` in the
release 1.1 clone, stages before the ECO reused by content digest, all
three rounds run again; see ``release-1.2.rst``) gave SIGNOFF PASS, and the
own check passed:

::

  FAIL  eco correlation round 1 against its extraction: setup largest -289 ps, hold largest +60 ps over the 100 worst endpoints (limit 50 ps)
  FAIL  eco correlation round 2 against its extraction: setup largest -63 ps, hold largest +18 ps over the 100 worst endpoints (limit 50 ps)
  SIGNOFF PASS pool_hmr: 30 passed; not applicable: frozen, rebuilt, levels, record
  pass  eco correlation: setup largest -2 ps, hold largest +2 ps over the 100 worst endpoints (limit 50 ps)

The first two lines are figures, not gates. Against sign-off's tables the
third round's estimate gives the worst setup slack as +0.083 ns (sign-off
+0.0825 ns) and the worst hold slack as +0.050 ns (sign-off +0.0504 ns);
all 100 worst setup and all 100 worst hold endpoints lie within 2 ps.

This changes the flow, not the estimate: the second round's estimate still
misses its own result by up to 63 ps (the build reports it as a figure, as
for the first round), and a last round that had to make larger changes
would show the same error. What the own check now holds is that the round
that decides the layout last makes a change small enough for its estimate
to be trusted, and that its figure agrees with sign-off's.
