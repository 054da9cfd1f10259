Sign-off's rtl check on the final netlist
=========================================

Release 1.3 (``release-1.3.rst``) passed every sign-off check but one: the
rtl check on the final netlist reported 2,957 of 5,932 registers and 352 of
1,704 SRAM inputs different, with 318 registers of the netlist and 101 of
the RTL left without a partner. With all 238 flow clones folded back
(``scripts/fold_clones.tcl``, ``bist-5.rst``) it still reported 86. The same
check on the synthesized netlist (``make rtl-synthesized``) passed, and
equiv proved the final netlist equal to the synthesized one.

This record finds the cause and the fix. Every run below is sign-off's rtl
check alone, ``signoff run <configuration> --only rtl --out <own folder>``,
on a database of release 1.3's record build (``bist-6.rst``, commit
8850949; its routed and final databases are byte-identical to the release
build's), with a configuration that differs from the project's only in
``files.odb`` and the ``[[inserted]]`` entry. We read the check's report,
``points.txt`` and the logs in its folder, not the command's source.

To repeat a run (from the project's root, with the flow's results in
``build/``)::

    scripts/rtl_check_db.sh build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.odb build/rtl_check/final_port port
    scripts/rtl_check_db.sh build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.odb build/rtl_check/final_mux mux
    VARIANT_DB=build/orfs/results/ihp-sg13g2/pool_hmr/base/1_synth.odb STEPS=scan \
      VARIANT_OUT=build/rtl_check/scan.odb openroad -exit -no_splash -no_init scripts/rtl_variants.tcl
    DAMAGE_DB=build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.odb DAMAGE=gate \
      DAMAGE_OUT=build/rtl_check/gate.odb openroad -exit -no_splash -no_init scripts/rtl_damage.tcl

The runs below used configuration files written by hand with the content
that ``scripts/rtl_check_db.sh`` now writes, and databases made by the
same commands as ``scripts/rtl_variants.tcl`` and ``scripts/rtl_damage.tcl``;
the script itself was run once, for the last check under Fix.
``port`` holds the ``scan_en`` port at 0 (the project's setting up to
release 1.3), ``mux`` holds every scan flip-flop's select,
``sg13g2_sdf*/SCE``, at 0 (the setting since commit 825dc3e), and ``none``
has no ``[[inserted]]`` entry (the configuration of ``make
rtl-synthesized``). Times are the check's own, on a machine running other
work.

Attempt 1: bisection by flow stage
----------------------------------

Property tested: which flow stage first loses the pairing. The check ran on
the database that each saved stage wrote, with the project's setting of the
time (``port``):

====================================== =================================================== =======
database                               rtl check (``port``)                                time
====================================== =================================================== =======
``1_synth.odb`` (synthesized netlist)  fail: 86 of 5,901 registers; 10 of the RTL          123 s
                                       without a partner
``2_1_floorplan.odb`` (scan flops,     fail: the same 86 and 10                            124 s
ties, ABC buffers removed)
``2_floorplan.odb``                    fail: the same                                      116 s
``3_3_place_gp.odb`` (clones, chains)  fail: 2,957 of 5,932; 352 of 1,704 SRAM inputs;     182 s
                                       101 of the RTL and 318 of the netlist without a
                                       partner
``3_4_place_resized.odb``              fail: the same figures                              198 s
``4_cts.odb``                          fail: the same                                      185 s
``5_1_grt.odb``                        fail: the same                                      198 s
``5_route.odb``                        fail: the same                                      196 s
``5_4_eco.odb`` (first ECO round)      fail: the same                                      192 s
``6_final.odb``                        fail: the same (as in the release build)            188 s
====================================== =================================================== =======

So the 86 are there before any layout step, on the synthesized netlist
itself, and the clones add the rest at the step that makes them; no later
stage changes the figures. The one surprise was the first row: ``make
rtl-synthesized`` passes on a database of the same netlist. The two
databases write byte-identical Verilog (``write_verilog`` of each, compared
with ``diff``); the runs differ in configuration: ``make rtl-synthesized``
has no ``[[inserted]]`` entry.

Attempt 2: the netlist edits of the floorplan stage
---------------------------------------------------

Property tested: whether one of the floorplan stage's edits (scan
replacement, one tie cell a pin, removal of ABC's buffers) breaks the
pairing. ``scripts/rtl_variants.tcl`` applied each alone to
``1_synth.odb``:

=============================== ================================== =======
database                        rtl check (``port``)               time
=============================== ================================== =======
synthesized + scan replacement  fail: 86 of 5,901; 10 unpaired     123 s
synthesized + tie cells         fail: the same                     118 s
synthesized + buffers removed   fail: the same                     118 s
=============================== ================================== =======

None of the edits matters; attempt 1's first row already fails without
them.

Attempt 3: the hold of functional mode
--------------------------------------

Property tested: the ``[[inserted]]`` entry, the one difference between the
passing and the failing run on the synthesized netlist.

================================================== ============== ===================== =======
database                                           hold           rtl check             time
================================================== ============== ===================== =======
``1_synth.odb``                                    none           pass, 6 of 6 items    113 s
``synthesized.odb`` (``make rtl-synthesized``'s)   ``port``       fail: 86 of 5,901     119 s
``6_final.odb``                                    ``port``       fail: 2,957 of 5,932  188 s
``6_final.odb``                                    ``mux``        **pass, 6 of 6**      183 s
``6_final.odb``                                    SCE of the two pass, 6 of 6 items    187 s
                                                   scan cells by
                                                   name
bist-5's final database, clones folded             SCE by name    pass, 6 of 6 items    126 s
================================================== ============== ===================== =======

The same final netlist, clones and merged registers included, passes when
functional mode holds the scan multiplexers that the flow inserted and
fails when it holds the ``scan_en`` port. The two holds are not the same
statement. The flow's scan replacement puts a multiplexer into every
flip-flop, selected by ``SCE``, and ties ``SCE`` to ``scan_en``; but the
RTL itself also routes ``scan_en`` to the test enable (``SCE``) of each of
its 75 clock gates (``clock_gate.sv``, instantiated in the register bank,
the memory test, the column walker, the merge network and the output
stage). Holding the port at 0 therefore also fixes the test enable of the
RTL's own clock gates, in the RTL and in the netlist. Holding the
multiplexers' select leaves ``scan_en`` a free input of both designs, as
the RTL's clock gates see it, and takes the flow's insertion, and only
that, out of the comparison.

Why the port hold breaks the pairing is the check's internal matter, and we
did not read its source. What the runs show: the registers left unpaired or
unproved under the port hold are the memory test's pattern path and its
merged address stage (``u_mem_bist.address_stage`` bits 35 to 27 merged by
synthesis with the compare units' pin registers), registers fed by them,
and the flow's clones; the memory test's registers sit behind a clock gate
whose functional enable opens only after a start request has passed a
synchronizer. The help of the check says that merged and cloned registers
are handled and that what they feed rests on random runs, which must move
it; our reading, not tested further, is that with the gates' test enables
held shut those registers barely move in the check's runs.

The check under the new hold still fails on a damaged netlist
(``scripts/rtl_damage.tcl`` on ``6_final.odb``, ``mux``):

======================================================== ==================================
damage                                                   rtl check (``mux``)
======================================================== ==================================
one NAND2 (``_32231_``) made a NOR2                      fail: 3,143 of 5,956 registers,
                                                         354 SRAM inputs, 156 s
``u_interp.stage9_sum[30]`` takes its scan input as      fail: 3,143 of 5,961 registers,
data and its data as scan input                          354 SRAM inputs, 166 s;
                                                         ``points.txt`` lists
                                                         ``u_interp.stage9_sum[30]`` as
                                                         different
======================================================== ==================================

Fix
---

Commit 825dc3e changes the ``[[inserted]]`` entry of ``signoff/pool_hmr.toml``
and ``signoff/pool_hmr_bist.toml`` from ``hold = { scan_en = 0 }`` to
``hold = { "sg13g2_sdf*/SCE" = 0 }``, with its reason. Nothing in the
design, the flow or the layout changes: register cloning (fanout check at 24
sinks), scan stitching and the ECO rounds stay as they are, no register is
removed and no ``[[retimed]]`` entry is added. The tool row ``pool_hmr:rtl``
leaves ``signoff/pending``. The wildcard is chosen over the two cell names so
that a layout whose repair sizes no scan flip-flop up still has a match; a
netlist with no scan flip-flop at all (the synthesized one) matches nothing,
and the check then stops with an error rather than passing
(``scripts/rtl_check_db.sh`` on ``1_synth.odb`` with ``mux``: "ERROR rtl
... [[inserted]] hold: sg13g2_sdf*/SCE matches no input port, INSTANCE/PIN
or CELL/PIN of the final netlist").

``make rtl-synthesized`` (no ``[[inserted]]`` entry) stays in ``make
signoff`` and ``make release`` as a second run on the netlist before the
layout.

Route-2's final netlist (``route-2.rst``, commit 8e4380f, from the saved
copy of that run's database and synthesized netlist, the check run in a
checkout of that commit) repeats the finding:

=================== ========================================================== =======
hold                rtl check                                                  time
=================== ========================================================== =======
``port``            fail: 3,041 of 5,507 registers, 128 SRAM inputs (as in      167 s
                    ``rtl-clones.rst``); 67 of the RTL and 257 of the netlist
                    without a partner
``mux``             pass, 6 of 6 items                                         164 s
=================== ========================================================== =======

So the clones that ``rtl-clones.rst`` could not tell apart from the paired
ones were never the cause: that run's failure, too, came from the port
hold. Not run: release 1.2's and route-3's final netlists under the new
hold, so why the port hold passed on the layouts from route-3 to release
1.2 is not shown here.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` at commit 825dc3e, 8 threads, 10:06
to 10:53, in a build folder copied from the record build of ``bist-6.rst``:
no flow input has changed since commit 8850949, so every flow stage was
reused by its content digest and the layout is release 1.3's (``6_final.odb``
MD5 7a8b022cf190bd4da74666a998f1b179). Sign-off: **SIGNOFF PASS**, 30 checks
passed (record, frozen, rebuilt and levels not applicable). The rtl check
passed 6 of 6 items in 953 s, noting "compared only with sg13g2_sdf*/SCE =
0"; equiv passed 6 of 6. Setup +0.1096 ns, hold +0.0495 ns, power 46.17 mW,
IR 0.107%, as release 1.3. The memory-test power run passed (power and ir),
all 7 own checks passed (stage spread 1.636 ns, L = 11, fanout 24, ECO
correlation -9 / -3 ps) and ``make rtl-synthesized`` passed 6 of 6. The 16
figures that the record wrote to ``runs/signoff.csv`` are the file's
figures from ``bist-6.rst``, byte for byte, so the file shows no change.
