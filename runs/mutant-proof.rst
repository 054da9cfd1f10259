Sort window mutant proof
========================

Sign-off's mutant check leaves one control survivor in the sort window:
``not_above[0]`` stuck at 1 in ``mode_evict = !closing && write_needed &&
not_above[0]`` (drawn in ``u_window1``). Up to route-5 its own proof did
not finish within its time limit, and the bench cannot reach a difference.
The mutant changes ``mode_evict`` only when a new point lies below entry 0
of a full window. The window is sorted, so no entry then lies at or below the
point, no entry gate opens, and the window keeps its contents. We have now
proved this with SymbiYosys instead of arguing it.

Proof
-----

The miter holds the original sort window and a mutated copy side by side
with ``DEPTH = 8``, as the top instantiates them. Both see the same inputs.
The copy is made from the RTL at run time by replacing that one term, so no
hand-edited RTL is kept. In every step the miter asserts:

- equal outputs (``in_ready``, ``wr_valid``, ``wr_point``, ``close_valid``
  and both drop events), whether valid or not,
- equal state: occupancy, entries, the per-profile count and flags, the
  last written X, the event registers and every clock-gate latch,
- the original's invariants: the occupied entries form a run from entry 0,
  their X values ascend, every occupied entry is at or above entry 0, and
  ``not_above`` is a thermometer.

With equal state assumed by the induction, the step reduces to the transition
functions of the two copies agreeing wherever the invariants hold. The last
two invariants follow from the first two, but stating them keeps the solver
away from chains of 20-bit compares. A first run with only the first two
invariants and a free clock input had not finished its induction at depth 4
after 30 minutes, and was stopped.

The clock gates are replaced by a behavioural latch gate, because the library
cell has no model for the prover. That makes the entries multi-clock, so the
run uses ``multiclock on`` with a clock that toggles every solver step. The
base case starts from all zeros, which is also the start of sign-off's own
proofs. Reset, enable and every handshake input are free in every step.

Run
---

Command: ``make formal``. It writes the mutated copy and the solver's work
into the build folder and fails unless SymbiYosys reports PASS.

::

  engine_0.induction: ##   0:00:12  Status: passed
  engine_0.basecase: ##   0:00:22  Status: passed
  summary: engine_0 (smtbmc yices) returned pass for basecase
  summary: engine_0 (smtbmc yices) returned pass for induction
  summary: successful proof by k-induction.
  DONE (PASS, rc=0)
  sort window mutant proof: PASS 0 35 (sby exit 0)

======================== ================================================
setting                  value
======================== ================================================
engine                   smtbmc, Yices
depth                    24 steps (12 ``clk_core`` cycles) for base case
                         and induction
time limit               600 s
run time                 23 s wall, 35 s of processor time
======================== ================================================

Check on a bad input
--------------------

To see the miter fail, we replaced the term with ``1'b0`` instead, so that
the window never evicts. That mutant is not equivalent. The same run failed
in the base case when the window had filled and a larger point arrived:

::

  engine_0.basecase: ##   0:00:06  BMC failed!
  summary: failed assertion sort_window_miter._witness_.check_877 at sort_window_miter.sv:102.7-102.105 step 16
  DONE (FAIL, rc=2)
  sort window mutant proof: FAIL 2 12 (sby exit 2)

Line 102 is the equality of the stored entries. The run stops at the first
state difference, before it reaches the outputs.

What was not proved
-------------------

- Scan enable is held low. With it free, the run fails at step 5 on the
  order invariant, because an open gate loads whatever its mux shows. This
  matches sign-off, which holds ``scan_en`` low in the bench and in its
  mutant analysis.
- The proof covers the RTL with a behavioural clock gate, not the library
  cell or a netlist.
- It covers ``DEPTH = 8`` only.
- The base case starts from all zeros. States reachable from other starts
  are covered only where they satisfy the asserted invariants and
  equalities.
- In the sign-off runs of the release build, sign-off's mutant check
  reported the control mutants as "19 of 20 caught (1 others proved
  equivalent)", and still names this mutant in a note as survivor 99. Its
  earlier runs had set it aside without a proof. Why its proof now finishes
  was not looked into.

Column walker and memory BIST mutant proofs
===========================================

The latest mutant run left two more control survivors that no test can
catch, one in the column walker and one in the memory BIST controller. We
have proved both equivalent in the same way as the sort window. Each proof
has its own miter and run, the mutated copy is again written from the RTL at
run time, and ``make formal`` now runs the three proofs in turn and fails
unless every one of them reports PASS.

Column walker
-------------

The mutant is drawn in ``u_walker.column_index`` at line 106 of the walker.
The case match of ``if (start)`` in the IDLE branch is inverted, so the index
is reset when ``start`` is low and left alone when it is high, while
``state <= RUN`` still follows ``start``. The copy splits the ``if`` in two
to get that. Nothing changes, because the index is already 0 in
IDLE. It is reset to 0, and a line ends on the emit that wraps column 2,047
to 0, so it stays 0 through DRAIN and back into IDLE.

The miter asserts equal outputs, equal ``state`` and ``column_index``, equal
gate latches in the four left-point banks, and on the original the invariant
that ``column_index`` is 0 unless ``state`` is RUN. Without the invariant the
induction fails on the index equality, from a DRAIN state with a non-zero
index, which cannot be reached.

Memory BIST
-----------

The mutant is drawn in ``u_mem_bist.clear_request`` at line 183 of the
controller. The term ``drain_count >= 3'd4`` is stuck at 0, so after an abort
the clear request is high for the abort edge only, instead of for three
edges. The abort edge itself clears every read stage and issues no new
operation. From the next edge no compare unit has a read to check, and the
first clear that reaches the units zeroes their results, which then stay
zero. The two further cycles of clear find nothing to clear.

The miter holds two copies, each a controller driving its own compare units
wired as in the top:

- four units with ``SRAMS = 1`` and the sort buffer's local capture bits, on
  ``op_first`` and ``check_first``,
- one unit with ``SRAMS = 2`` for the line buffer, on both groups.

Reset, ``bist_req``, ``bist_check``, ``apb_running``, ``core_quiet``, the
SRAM data, the read captures and the line word are free inputs shared by the
two copies. Scan enable is held low. In every step the miter asserts:

- equal outputs of the controller apart from ``clear_request``, and equal
  outputs of every compare unit,
- equal state in the controller (state, counters, march position, read tag
  stages, synchronizer, clock-gate latch) and in the units (check flops,
  expected pattern, read word),
- that the two clear requests differ only while the original is aborting
  with a drain count of 4 or 3, and the units' clear flops only at 3 or 2,
- the original's drain invariants. While aborting, the state is DRAIN with a
  count of at most 5, ``op_read`` and every read stage are low, from a count
  of 4 every unit's check flops are low, and from 3 every unit's fail pulse
  and results are zero. The clear request is high from 5 down to 3 and the
  units' clear flops from 4 down to 2.

Without the drain invariants the induction fails on a unit result, from an
unreachable state that is aborting in IDLE with check flops and results
set.

Note that the base case starts from all zeros and reaches aborts in HOLD and
SETTLE within its depth, but no read, because the first read of a test
follows the 512 writes of element 0. Aborts with reads in flight are covered
by the induction alone.

Run
---

Both proofs use the sort window's settings (smtbmc with Yices, multiclock,
24 steps, 600 s limit). Each induction succeeded within two steps. Figures
are from one ``make formal`` run on this machine.

::

  summary: engine_0 (smtbmc yices) returned pass for basecase
  summary: engine_0 (smtbmc yices) returned pass for induction
  DONE (PASS, rc=0)
  column walker mutant proof: PASS 0 10 (sby exit 0)
  summary: engine_0 (smtbmc yices) returned pass for basecase
  summary: engine_0 (smtbmc yices) returned pass for induction
  DONE (PASS, rc=0)
  memory BIST mutant proof: PASS 0 9 (sby exit 0)

================ ========================= ========== ==============
proof            depth                     wall time  processor time
================ ========================= ========== ==============
sort window      24 steps (12 cycles)      30 s       39 s
column walker    24 steps (12 cycles)      5 s        10 s
memory BIST      24 steps (12 cycles)      7 s        9 s
================ ========================= ========== ==============

The whole ``make formal`` took 45 s.

Check on a bad input
--------------------

To see both miters fail, we ran the script with two mutants that are not
equivalent. In the column walker the RUN branch's increment took the
inverted condition (``if (!emit)``). In the controller ``read_stage[1]`` lost
its ``!abort`` term, so a read issued in the abort cycle reaches the pins and
is compared. The script reported both and exited 1:

::

  engine_0.basecase: ##   0:00:00  BMC failed!
  summary:   failed assertion column_walker_miter._witness_.check_503 at column_walker_miter.sv:134.5-134.41 step 3
  summary:   failed assertion column_walker_miter._witness_.check_543 at column_walker_miter.sv:151.5-151.63 step 3
  DONE (FAIL, rc=2)
  column walker mutant proof: FAIL 2 0 (sby exit 2)
  engine_0.induction: ##   0:00:05  Temporal induction failed!
  summary:   failed assertion mem_bist_miter._witness_.check_2286 at mem_bist_miter.sv:508.7-508.101
  DONE (UNKNOWN, rc=4)
  memory BIST mutant proof: UNKNOWN 4 16 (sby exit 4)

The walker failed in its first RUN cycle on ``pop`` (line 134) and the index
(line 151). The BIST base case cannot reach a read, as noted above, so that
failure came from the induction, on the read stage equality (line 508). Its
trace is a plausible run: the march is in an element with alternating reads
and writes, ``apb_running`` falls while ``op_read`` is high, and the mutant
keeps ``read_stage[1]`` set where the original clears it. SymbiYosys calls
this UNKNOWN, and the script treats it as a failure.

What was not proved
-------------------

- Scan enable is held low, as for the sort window.
- Both proofs cover the RTL with the behavioural clock gate, not the library
  cell or a netlist.
- The read capture registers of the sort buffers and of the line buffer are
  free inputs rather than their logic. That allows more words than the chip
  can present, so it does not weaken the proof. The SRAM macros and the BIST
  port handover are outside the miter.
- Sign-off was not rerun, so we have not seen how its mutant check reports
  these two survivors now.
