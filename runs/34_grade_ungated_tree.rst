900 MHz grade, ungated tree against the gated branches
======================================================

Cause
-----

Run 31's clock arrivals, read on its tree-stage database with placement parasitics and on its stored route with
a global route of its own (SS, the grade's func constraints, against the mean of the 7,643 `mesh_clk`
registers)::

    run 31, tree stage, placement parasitics:  ungated 1878 registers +46.6 ps, gated 5773 registers -15.2 ps
    run 31, stored route, global route:        ungated 1878 registers +65.4 ps, gated 5773 registers -21.3 ps

The ungated tree, which clocks both ring columns, the register block's command registers and part of the
transaction table, arrived 62 ps after the gated branches at the end of the tree stage and 86 ps after them on
the route. The ring columns were late because the whole ungated tree was late, not because of the late groups'
buffers on its second level: the clock path to `u_ring_west.data_out[414]` on the global route is the same in
runs 28 and 31 to within 4 ps, and `clkbuf_1_0_0_mesh_clk_regs` drives six loads in both. The ungated tree
starts with four buffers in series below the clock port::

    mesh_clk (in)                          63.2 ps
    delaybuf_18_mesh_clk/Y (BUFx12)       114.6
    delaybuf_19_mesh_clk/Y (BUFx12)       146.0
    delaybuf_20_mesh_clk/Y (BUFx12)       202.6
    clkbuf_regs_0_mesh_clk/Y (BUFx12)     247.7

while the gated tree's root, `clkbuf_0_mesh_clk`, hangs on the port itself.

Change
------

Run 34 is `make f900-global-route F900_VARIANT=f900e` in /work/main with a new step of the tree stage
(trial commit 02315af, reverted by 12fba6a), on run 28's synthesis and placement. Right after the tree is built, with
`UNGATED_LEAD_PS` set, the series buffers at the top of the ungated tree are bypassed one by one, and as many
are taken out as bring the ungated registers' mean nearest `UNGATED_LEAD_PS` ahead of the gated registers' mean on
placement parasitics. The later steps of the stage made the ungated tree 54 ps later in run 31 (+8.0 ps at this
point, +62 ps at the end of the stage), so the lead was set to 54 ps::

    post_cts: ungated tree of 1878 registers below 4 buffers in series, 5765 gated registers
    post_cts: 0 series buffers out, ungated registers 8.0 ps from the gated ones
    post_cts: 1 series buffers out, ungated registers -14.6 ps from the gated ones
    post_cts: 2 series buffers out, ungated registers -51.8 ps from the gated ones
    post_cts: 3 series buffers out, ungated registers -75.6 ps from the gated ones
    post_cts: 4 series buffers out, ungated registers -99.0 ps from the gated ones
    post_cts: delaybuf_18_mesh_clk taken out of the ungated tree
    post_cts: delaybuf_19_mesh_clk taken out of the ungated tree

No leaf was late by 40 ps any more, so the late-group step made no group, and no port register needed a buffer
of its own. A first trial with a lead of 24 ps (one buffer out) was stopped in the tree stage, because the
figures above already showed that it would leave the ungated tree about 40 ps late.

Route stage
-----------

The first global route ended with one track of overflow on M6 at (272.5, 108.9) um, beside the east pins,
among ring output nets and a leaf of the ungated tree, and stopped the stage (GRT-0116)::

    M6              726018        269128           37.07%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

To judge the tree, the stage was run again with the overflow allowed (`-allow_congestion` in
`GLOBAL_ROUTE_ARGS`, given on the command line for this run only). The paths from gated registers into the
ungated ones, which the late ungated tree had favoured, now started the repair::

    repair_timing (first round, on the global route): WNS -136.3 ps at u_txn_table.g_recall[5].line_q[13], 1,633 endpoints
    post_global_route: stored route setup 19.9 ps, hold -23.5 ps, 2 slew misses, 0 capacitance misses

The second round, sizing within the footprint on the stored route, ended at +15.5 ps of setup, and its hold repair
at +13.2 ps against the 25 ps margin (RSZ-0064), after 689 endpoints had started under it. The incremental route
of the second round's hold buffers had not ended after 70 minutes, and the run was stopped there, so no stored
route of this run was written.

=================================================== ============== ====================
                                                    run 31         run 34
=================================================== ============== ====================
ungated against gated registers, start of the stage +8.0 ps        -51.8 ps
late groups and port register buffers               4 groups, none none, none
first global route                                  no overflow    1 (M6, east pins)
first repair on the route, start                    -68.8 ps       -136.3 ps
stored route, setup at SS                           -12.9 ps       +19.9 ps
second round, setup at SS                           -13.6 ps       +15.5 ps
second round, hold at FF                            +18.5 ps       +13.2 ps, unfinished
=================================================== ============== ====================

Decision
--------

A balanced tree gains about 30 ps of setup at the stored route, and costs FF hold (the worst endpoint of the first
round's hold repair was the scan input of `u_update1.entry_cmd_done`, at -26.6 ps) and one track of overflow by
the east pins. It is not taken into
the grade's flow in this form: its first global route overflows, so no detailed route may start from it, and its
hold repair did not finish. The step stays in the history as trial commit 02315af, reverted by 12fba6a, and the
tree stage went back to run 31's, which run 33 took through the detailed route and the sign-off. Not checked: the
trial's tree on a route without the overflow, its routed figures and its port register skew.
