Clock gates balanced against the mean, to global route
======================================================

Run 17 is a trial of one change to the tree stage, made while run 16's detailed route was running. It starts
from run 16's placed block (the stages up to placement reused by their content stamps), builds the tree and the
route stage in a worktree of 8bbdcd3 with the change to `flow/post_cts.tcl` and `flow/cts.mk` that 755ddb4
then committed, and was stopped after global routing as planned. It ran on three threads beside run 16's
detailed route, so its figures are not exactly those that twelve threads would give.

Cause
-----

Run 16's stored global route missed setup at one endpoint after the route stage's two repair rounds::

    post_global_route: stored route setup -84.2 ps, hold 9.7 ps, 14 slew misses, 0 capacitance misses
    post_global_route: second round setup -23.4 ps, hold 15.0 ps, 8 slew misses, 0 capacitance misses

The path ran from `u_txn_table.tracked[7]`, on the free tree and clocked at 547.3 ps at SS, into
`u_update0.snoop_tag_w[14]`, behind the gate `u_update0.u_control_gate`, clocked at 361.5 ps (1,537.5 ps less
the period). Grouped by the clock gate above them, run 16's registers arrived at SS on the global route as
below, against a mean of 470.0 ps over all 7,642 `mesh_clk` registers. The tree builder treats the gates as
macros and balances them against the free registers only coarsely.

======================================= ========= ==================
group                                   registers from the mean (ps)
======================================= ========= ==================
`u_update1.g_row[2].u_gate`             128       -77.2
`u_lookup1.g_channel[1].u_gate`         144       -77.1
`u_regs.u_mesh.u_read_gate`             32        -76.4
`u_update0.u_control_gate`              141       -54.4
`u_txn_table.g_recall[8].u_line_gate`   40        +32.2
free registers                          1,877     +53.6 (490 to 610 ps)
======================================= ========= ==================

Fix
---

After the tree, each gate of `mesh_clk` whose registers arrive more than `GATE_EARLY_PS` (30 ps) before the
mean at SS, on placement parasitics, gets a chain of four BUFx12 beside it. The gate's clock pin is tried on
each link, and it keeps as many buffers as bring its registers nearest the mean::

    post_cts: gate u_lookup0.g_channel\[1\].u_gate.u_icg, 144 registers -58.6 ps from the mean
    post_cts: gate u_update0.u_control_gate.u_icg, 141 registers -34.0 ps from the mean
    post_cts: gate u_lookup0.g_channel\[1\].u_gate.u_icg behind 2 buffers, 11.6 ps from the mean
    post_cts: gate u_update0.u_control_gate.u_icg behind 1 buffers, 10.6 ps from the mean

Ten gates qualified. Each took one or two buffers and came within 12 ps of the mean. The tree stage's hold repair
then inserted 2 buffers, against 1 in run 16.

Figures
-------

================================ =========================== ===========================
                                 run 16 (56a8179)            run 17 (trial of 755ddb4)
================================ =========================== ===========================
stored route, first round        -84.2 ps, hold +9.7 ps,     -12.0 ps, hold +9.9 ps,
                                 14 slew misses              0 slew misses
stored route, second round       -23.4 ps, hold +15.0 ps,    +36.4 ps, hold +9.9 ps,
                                 8 slew misses               0 slew misses
placed instances                 not counted                 60,916 (SIZE PASS)
SLVT share                       not counted                 9.3%
================================ =========================== ===========================

Hold is the worst of both corners. By run 12's calibration a stored route at +36.4 ps can still lose up to about
80 ps at a few endpoints once extracted. The change was not taken through detailed routing or sign-off, because
run 16's detailed route held the machine and the session could not fit a second one. The arrival groups of run
16 above were read in OpenROAD on its `5_1_grt.odb` with the flow's SS libraries and global-route parasitics, by
a short script that was not committed.
