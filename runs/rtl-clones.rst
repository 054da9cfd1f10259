Sign-off's rtl check and the flow's register clones
===================================================

The whole run of ``route-2.rst`` failed the rtl check (3,041 of 5,507
registers and 128 SRAM inputs reported different) while equiv (final netlist
against the synthesized one) and gate-level simulation passed. We ran the
check on four netlists, each linked into an unplaced database, with
``signoff run ... --only rtl`` and a configuration that differs from the
project's only in ``files.odb``:

================================================ ==========================
netlist                                          rtl check
================================================ ==========================
synthesized (``1_2_yosys.v``)                    pass, 7 of 7 items, 55 s
final, all 233 clones folded into their          pass, 7 of 7 items, 58 s
originals (each clone removed, its Q net
joined to the original's)
final, clones renamed                            fail, the same 3,041
                                                 registers as the whole run
final, 190 clones folded, the 43 clones of       pass, 7 of 7 items, 194 s
u_merge, u_walker and u_buffer* kept
================================================ ==========================

The clones are exact copies: the same D, clock, reset and scan-enable nets as
their originals (read from the database for u_core_regs.shadow[0],
u_merge.rd_req[0], u_out.read_slot[1] and u_ingress0.skid_valid). The check
pairs 43 of them and leaves the other 190 (u_core_regs.shadow, u_ingress*
out_beat and skid_valid, u_interp stages 7 to 9 and write_lane,
u_lines.read_line, u_out.read_slot) without a partner; from those the miss
spreads to registers that were never cloned. We found no property of the
netlist that separates the two groups.

The item stood open as a tool row in ``signoff/pending`` until the runs of
``route-3.rst`` and ``route-4.rst``, whose layouts pass the rtl check (7 of
7 items); the row is gone. Standing in while it was open, and kept:
sign-off's own rtl check on the synthesized netlist (``make rtl-synthesized``,
part of ``make signoff``, seen to fail on one NAND turned NOR by the planted
fault ``synthesized_gate_swap``) together with equiv on the final netlist.
