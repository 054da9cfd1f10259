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
