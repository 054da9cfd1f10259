Pool-HMR design review
======================

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. Each fault below was shown with a failing
case, and the specification carries the fix. The last column names the bench
run (``+test=NAME``) or flow run that covers it. Rows 13 to 16 come from a
second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Reads still in flight at the end of a line land in the next profile's
       FIFO. A head with points at 2,046.5, 2,047.0, 2,048.5 and 2,049.0 has
       two reads in flight when column 2,047 is emitted, so the next line
       starts with 2,048.5 and loses its first point.
     - high
     - The walker stops reading at the end of a line, waits until no read is
       in flight, then clears the FIFOs and releases the halves.
     - ``review``
   * - 2
     - A reset of ``clk_core`` alone returns the shadow configuration to reset
       values while the APB registers still hold gain 1.5 and offset 200, so
       z = 1000 gives 1000 instead of 1700.
     - high
     - The APB side sets a copy-needed flag when it sees the core in reset and
       copies again once the core leaves reset. The walker starts no line
       before the first copy.
     - ``review``, ``resets_core``
   * - 3
     - One half bit shared by all heads misaligns a head that is enabled later,
       so every later line mixes conveyor positions.
     - high
     - Each head keeps its own write-half and read-half bits, and copies also
       land while the walker waits for heads.
     - ``review``, ``disable``
   * - 4
     - A copy at a profile boundary changes gain and offset under the last
       columns still in the pipeline.
     - medium
     - The copy lands only when the walker is between lines and the pipeline
       is empty.
     - ``review``
   * - 5
     - With every head disabled the walker emits lines of no-data columns and
       advances profile state.
     - medium
     - The walker stays idle unless a head is enabled.
     - ``review``, ``disable``
   * - 6
     - z floored before the gain loses the rounding: z0 = 0, z1 = 1,
       q = 2,048 at unit gain gives 0 instead of 1.
     - high
     - z keeps 12 fraction bits into the gain multiply, and the height is
       rounded once, half up.
     - ``review``, ``arith``
   * - 7
     - With a full window, a new point below every entry is inserted and
       entry 0 written first, so the buffer holds 4, 6, 5, 7 for a point
       displaced by exactly W.
     - medium
     - With a full window the smaller of entry 0 and the new point is
       written.
     - ``review``
   * - 8
     - A dropped beat that carries ``tlast`` never closes the profile, so the
       next profile is appended to it. The same holds for a 257th point with
       ``tlast``.
     - medium
     - ``tlast`` closes the profile whether its point is kept, dropped or
       absent.
     - ``review``
   * - 9
     - The cell area was understated: scan flops of 63.5 um2 put 31,000 cells
       near 640,000 um2, so a 300 um west band would be 68 to 87% full.
     - high
     - The outline is derived from the synthesized area after scan
       replacement, with a west band of about 420 um.
     - first synthesis count and the floorplan check (runs/)
   * - 10
     - The stage plan could not meet the 2.08 ns balance: a saturation-only
       stage arrives near 2.1 ns and a three-bit quotient stage near 6.8 ns.
     - high
     - Stages are cut by delay, with saturation folded into the last
       carry-propagate stage.
     - stage arrivals from placed timing (runs/)
   * - 11
     - Each ingress X bit drives 2W + 1 sinks on a path with 4 ns of slack, so
       slack-driven cloning alone leaves flops over 24 sinks.
     - medium
     - The fanout script also clones any functional flop over 24 sinks,
       counted through buffers.
     - fanout script after placement (runs/)
   * - 12
     - SRAM inputs fail hold with a balanced clock: ``A_DIN`` needs 1.05 ns at
       the slow corner against about 0.4 ns of clock-to-output.
     - medium
     - SRAM clock pins about 0.6 ns ahead of the registers, remaining hold
       cells budgeted in the channels.
     - SRAM clocks 0.51 to 0.62 ns ahead, hold at slow and fast (``route-2.rst``)
   * - 13
     - A head disabled mid-profile keeps the start of that profile in its
       half. When it is enabled again, new points below the old ones are
       dropped and the rest appended, so a line mixes two profiles.
     - high
     - A disabled head holds ``tready`` low and clears its ingress, window,
       halves and pointers. The interface states the profile its source must
       restart on.
     - ``review``, ``disable``
   * - 14
     - After a core reset the automatic copy can load a configuration that
       software has only half written (new gain, old offset).
     - medium
     - A dirty flag, set by every configuration write and cleared by
       ``UPDATE``, holds back the automatic copy.
     - ``review``, ``resets_core``
   * - 15
     - ``presetn`` falling just before the copy edge lets the shadow registers
       capture a mixture of old, reset and metastable bits, and the walker may
       start on it. Counter reads have the same fault with ``rst_core_n``.
     - medium
     - After each copy the core waits four cycles and discards the copy if it
       sees the APB domain in reset. Counter reads carry three wait states and
       fail if the core reset is seen during them.
     - ``review``, ``resets_apb``, ``resets_both``, ``apb``
   * - 16
     - A core reset in mid-traffic leaves one head a profile behind the
       others for good, since beats carry no profile number, and the
       interrupted line has no ``tlast``.
     - medium
     - The interface requires the head sources and the frame assembly to be
       reset with ``rst_core_n`` and all sources to restart on the same
       profile. The design is unchanged.
     - ``review``, ``resets_core``


Findings on the signed-off layout
---------------------------------

The layout of the run record route-5 and the repository were read again
before release 1.0. Each finding below names the test or run that covers it
now.

.. list-table::
   :header-rows: 1
   :widths: 4 40 30 22

   * - #
     - finding
     - action
     - covered by
   * - 17
     - The rebalanced pipeline (commit eadf77a) reads gain and offset one
       stage earlier. A copy into the shadow bank is safe only because
       ``core_idle`` covers the walker, the bracket registers and every
       interpolation stage, and nothing checked that.
     - Assertion ``a_shadow_stable`` in the top: the shadow configuration
       never changes after a cycle with a column in the walker, a prefetch
       front or any stage. A directed run completes an ``UPDATE`` at every
       cycle of the line start and of the pipeline drain and checks both
       lines against the model. Neither found a fault.
     - every bench run; ``update_drain``
   * - 18
     - The one surviving control mutant (``not_above[0]`` stuck at 1 in the
       sort window's eviction mode) was called equivalent by reading only.
     - SymbiYosys proves the mutated sort window equivalent to the original
       by k-induction (``make formal``).
     - run record mutant-proof
   * - 19
     - After the first ECO round the flow estimated setup +0.060 ns, and the
       extraction of the same database measured -0.367 ns. Nets that repair
       changed were estimated as straight wires across the SRAM strips,
       which the router has to go round.
     - The first round estimates changed nets from their global routes, with
       sign-off's corner scales and cut resistances: its worst endpoint now
       lies 130 ps from the extraction rather than 430 ps. An own check holds
       the last round's estimate to sign-off's timing within 50 ps. For
       release 1.1 the round's estimate drops unchanged nets' coupling to
       the nets it rewires, keeps the extraction of nets that keep their
       pins, and reads the SDC again so that port budgets count from the
       register sign-off picks; its last round came within 50 ps on 98 of
       the 100 worst setup endpoints, largest 63 ps. Release 1.2 adds a
       third round, which starts from the closed layout and changes few
       nets; its estimate lies within 2 ps of sign-off on the 100 worst
       setup and hold endpoints. The second round's estimate still misses
       its result by up to 63 ps (README, Open).
     - run records eco-correlation, release-1.0, release-1.1 and
       release-1.2; own check ``eco correlation``
   * - 20
     - The hand-off SDC read the sign-off tool's helper file, which a chip
       team does not have.
     - The views script writes an SDC per mode and corner with every port
       budget resolved to a number, and checks that OpenSTA reads it alone
       and finds the same slacks.
     - ``make views``
   * - 21
     - Nothing checked the views against each other or against the layout's
       timing.
     - An own view check compares pins, size, TopMetal2 and per-group slack
       of the timing models against flat timing, with a planted fault.
     - ``make view-check``; run record release-1.0


Memory test access (release 1.3)
--------------------------------

The plan's section on memory test access was reviewed against release 1.2
(its RTL, flow hooks and the SRAM's Liberty and model) before the RTL was
written, for faults where the change meets the existing design. Rows 22 to 27
are rows 13 to 18 of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - ``A_BIST_CLK`` would not share ``A_CLK``'s net. The flow takes only
       ``A_CLK`` off the tree and hangs it on an early net 0.6 ns ahead of the
       registers, so a ``A_BIST_CLK`` tied to ``clk_core`` gets an ordinary
       leaf. With ``A_BIST_EN`` high the array runs on that later edge while
       sign-off times ``A_DOUT`` from ``A_CLK``, and the BIST inputs lose
       their lead against the 1.05 ns hold.
     - high
     - Both clock pins of each SRAM come off the tree and hang on its early
       net (flow/cts.tcl, flow/post_cts.tcl).
     - layout check ``SRAM clock pins on one net`` (with a planted fault);
       sign-off slack on the BIST pins
   * - 23
     - The compare cannot see whole words. The line SRAMs share one capture
       register behind ``read_line``, which follows functional reads only,
       so in a parallel march a stuck bit in line SRAM 1 passes. The sort
       buffer captures bits 53:10 only, so a stuck bit in a head SRAM's bits
       9:0 or 63:54 always passes.
     - high
     - The controller sets ``read_line`` and tests the line SRAMs one after
       the other. Capture flops are added on the head SRAMs' unused bits.
     - ``make bist-faults``: stuck bits in head SRAM 1 and in head SRAM 3's
       bit 60, an address fault in line SRAM 1
   * - 24
     - The start races the registered ``tready``. With every unit idle the
       start is accepted at edge t while head 0 hands over a one-beat profile
       on the same edge, so the point is written with ``A_BIST_EN`` high.
       Also, beat 511 may wait under ``line_tready`` low, and forcing
       ``line_tvalid`` low would withdraw a valid beat and lose ``tlast``.
     - high
     - A start request holds every head ``tready`` low for two cycles, then
       the core is judged idle with ``line_tvalid`` low as one condition.
       ``line_tvalid`` is never forced.
     - ``bist``: a start while profiles arrive and while beat 511 waits under
       ``line_tready`` low; assertion ``a_bist_handover`` in every run
   * - 25
     - The outline would grow. The floorplan hook sizes the core from the
       synthesized area at 52%, so the new cells would grow the die past its
       goal of 2,902,900 um2 and move every macro and pin.
     - high
     - The flow takes release 1.2's die and core as fixed values.
     - sign-off goals check (``die_area_um2``); placed-design check
       ``frozen outline``
   * - 26
     - A modified copy of the kit's SRAM model for the fault test would
       commit a kit file.
     - medium
     - Faults are planted by hierarchical force on the kit's model from the
       project's test.
     - ``make bist-faults``, in ``make ci``
   * - 27
     - Sending the start through the configuration-update handshake would
       copy a half-written configuration and wait for idle instead of
       refusing, and the snapshot handshake would overwrite the counter bank.
     - medium
     - The start has a request and acknowledge of its own, listed with the
       other crossings.
     - sign-off crossings check; ``bist``: an update and a snapshot during a
       test

Rows 23, 24, 26 and 27 are covered by the tests named, which pass on the RTL
of release 1.3. Rows 22 and 25 are covered on the routed layout of the
record run bist-6 (commit 8850949): the layout check, which confirms both
SRAM clock pins on one net, passes on the final database, sign-off's slack
check passes at every mode and corner with the BIST pins timed, and its goals
check passes on the frozen outline (die 2,902,862 um2). Release 1.4 carries
the same layout; its release build (run record release-1.4) passes every
sign-off check with the release bars, the rtl check on the final netlist
included (run record rtl-final).
