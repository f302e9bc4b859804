Release 1.3 layout
==================

Run 37 is `make signoff` in a worktree on twelve threads, from the synthesis of run 36 (whose inputs it
shares) and the flow constraints of 58b5be5: release 1.1's function with the scan enable gate, the ERROR
answer to command writes during a mesh reset and the hit encode in L.

Tree stage
----------

Placement and the tree were those of release 1.0's flow. The tree stage's setup repair ran 84 minutes
(5,066 s, against 1,137 s in run 36, whose worst endpoints were the unmendable scan paths), with 1,088
endpoints under its 80 ps margin throughout and the worst one moving between the recall entries' line
registers, `u_update1.target_core_w` and `u_regs.u_mesh.event_q[6]`::

    final |       0 |     915 |      250 |     12 |   114 |    +0.2% |   -5.843 |   -44372.4 |       -5.8 |    609 | u_regs.u_mesh.event_q\[6\]$_SDFF_PP0_/D
    Took 5066 seconds: repair_timing -setup_margin 80 -hold_margin 15 -repair_tns 100 -verbose

Read on run 36's tree-stage database, the recall line paths start at the transaction table's state registers,
which the tree clocked 564 ps after the clock port against 395 ps at the recall registers. Of the -85.2 ps on
`u_txn_table.g_recall[0].line_q[31]` there, 169 ps are that clock skew, which no cell repair mends.

Global route
------------

The route stage's global route stopped with GRT-0116 after its 30 rounds::

    Total          4644438       1390255           29.93%             3 /  0 / 16
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow was one track, in the last column of routing cells before the east edge (x = 272.46 um) on
M2, M4 and M6, on the ring output nets and their neighbours. Run 36 had cleared the same column in round 20.
With 50 rounds (018d3d0) the router ended worse, at 65 overflows of at most 2 tracks, 41 of the 44 reported
regions still in that column::

    M2              747894        268830           35.94%             2 /  0 / 21
    M4              746471        273481           36.64%             2 /  0 / 21
    M6              726018        268287           36.95%             2 /  0 / 23

and handed them to the detailed router, as that commit allows.

What lies at the east edge
--------------------------

Read on run 37's tree-stage database: the 576 ring output pins are on M4 at the die edge (x = 280 um, core edge
278.91 um), and the 7.6 um strip east of x = 271.3 um holds 2,476 cells with 412 um2 of area, among them 467
scan flip-flops of the east ring column, 412 BUFx16f, 624 BUFx3, 113 BUFx5, 39 BUFx12 and 607 taps. Whether
release 1.0's block had as many BUFx16f there was not read, since its database is not on this machine.

End
---

The repair on the global route's parasitics ran 86 minutes with the stage, and the incremental global route
after it stopped the run::

    global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 12%
    [ERROR GRT-0116] Global routing finished with congestion.

That call does not take GLOBAL_ROUTE_ARGS, so 018d3d0 carried no overflow past it, and its 50 rounds had
left the column worse than 30 did. It is reverted (06f9083).

Not run
-------

The detailed route, the repair on the routed block, the sign-off, the hand-off views and the own checks of
release 1.3 have no figure from this run. Two causes stand before the next run: the clock skew between the
transaction table's state registers and the recall line registers, which the tree stage's repair cannot mend
and spent 84 minutes on, and the east edge's last column of routing cells, which 50 rounds of the global router
made worse, not better. The router's own hint points at the M6 adjustment of 0.15 that the flow sets for the
crossings over the SRAMs.
