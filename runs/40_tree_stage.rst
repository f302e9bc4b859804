Port register groups inside the register tree
=============================================

Change
------

Run 39's port register groups could be fed from any level up to the clock port, and with all 34 groups tried on
the same level the top levels measured near the mean only because of the groups' own load
(runs/39_port_register_groups.rst). In run 40 (1ee1276) a group's feeds stop below the series buffers that the
tree builder puts above the register tree (`delaynet_*`) and below the port net, and once every group has its
level the mix is measured again, a group left more than 55 ps before the mean moving one level down (none did).
Run 40 is `make global-route` in a worktree on twelve threads, from run 37's placement.

Tree stage
----------

The 34 groups went to `mesh_clk_regs` (15), `clknet_3_0_0_mesh_clk_regs` (17) and `clknet_1_1_0_mesh_clk_regs`
(2). Read on the tree-stage database at SS with placement parasitics, against run 37's, which runs 38 and 39
shared::

    run 37: mean 534.1, delaybuf_23 out 322.7, ungated root 444.2, txn state 687.1, recall line 486.8, spread 201.0 to 731.9 ps
    run 40: mean 507.1, delaybuf_23 out 191.6, ungated root 357.0, txn state 603.0, recall line 473.3, spread 407.2 to 681.9 ps

The transaction table's state registers still arrive 130 ps after the recall line registers that they feed
(200 ps in run 37), and the ungated root is 76 ps later than with no port register on the tree at all (281 ps,
runs/38_ring_outputs.rst), so the register tree itself remains the next thing to balance.

========================================== ========================= =========================
tree stage                                 run 37                    run 40
========================================== ========================= =========================
setup repair, start                        -271.5 ps, 1,088 under 80 -192.0 ps, 646 under 80
setup repair, end                          -5.8 ps                   +61.7 ps, 59 under 80
hold repair, start                         -354.1 ps, 3,047 endpoints -189.8 ps, 1,387 endpoints
hold repair, end                           -236.4 ps, +1.9% area     -38.6 ps, +1.1% area
repair time                                5,066 s                   2,558 s
========================================== ========================= =========================

Global route
------------

With the ring outputs reduced and packed (a5214a5), the first global route had no overflow, at 1,276,955 of
demand (run 38: 1,295,107)::

    Total          4644562       1276955           27.49%             0 /  0 /  0

The repair on the route started at -44.3 ps over 1,077 endpoints under the 80 ps margin (run 38: -104.0 ps over
1,577)::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -44.273 |   -44731.8 |     -819.2 |   1077 | u_lookup1.u_sram2.u_macro/wd_in[18]

It ended at +71.5 ps with 170 endpoints under the margin, after 1,986 s, most of it spent lifting endpoints that
already met timing towards the margin. Hold started at -52.9 ps over 502 endpoints (the west ring column's
inputs first) and was repaired within its 15 ps margin. Once legalized and routed incrementally, the stored route
read::

    post_global_route: stored route setup -26.0 ps, hold 14.8 ps, 17 slew misses, 0 capacitance misses

and the second round, sizing within the footprint, ended the stage (830 s)::

    post_global_route: second round setup -1.4 ps, hold 15.0 ps, 40 slew misses, 0 capacitance misses

Release 1.0's stored route read -12.0 ps of setup and +9.9 ps of hold at the same point (run 20).

========================================== ========================= =========================
route stage                                run 38 (run 37's tree)    run 40
========================================== ========================= =========================
first global route                         no overflow               no overflow
repair on the route, setup start           -104.0 ps, 1,577 under 80 -44.3 ps, 1,077 under 80
repair on the route, setup end             -46.0 ps                  +71.5 ps, 170 under 80
repair on the route, hold                  -282.1 to -145.2 ps       -52.9 ps to within 15 ps
repair time                                8,425 s                   1,986 s
stored route, second round                 none (stopped)            -1.4 ps setup, +15.0 ps hold
========================================== ========================= =========================

What still delays the ungated tree
----------------------------------

On run 40's tree the ungated root is reached through the four series buffers, and the last of them,
`delaybuf_24_mesh_clk`, takes 130.3 ps because the SRAM clock step hangs bank 0's four SRAM clock buffers on its
input net and bank 1's on the net before, both spanning about 200 um. Taken off those nets in a scratch session on
the same database::

    as built:                               delaybuf_24 321.9, root 357.0, state 603.3, recall 473.3 ps
    SRAM clock buffers off the series nets: delaybuf_24 256.1, root 285.5, state 531.6, recall 473.3 ps

So the SRAM feeds cost every ungated register about 71 ps, and the gap from the transaction table's state
registers to the recall line registers that they feed would fall from 130 to 58 ps. Feeding the SRAM buffers
through a buffer of their own at the series net, or from inside the register tree as the port groups now are, is
the next change to the tree stage. It has not been tried in a run.

Detailed route
--------------

`make signoff` then went on from the stored route (worktree at 30562a5, whose flow files are those of 1ee1276).
The detailed route's first iteration ended with 29,143 violations after 50 minutes::

    [INFO DRT-0199]   Number of violations = 29143.

The detailed route ended with no violation after 8,057 s in all::

    [INFO DRT-0199]   Number of violations = 0.

The repair on the routed block (`flow/eco.tcl`) then stopped the run right after its net name check, in the
step that reads the routed block's extraction (`5_4_eco_before.spef`, written by its own session before it)::

    eco: 0 nets renamed apart from their instances
    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

The stop came from the timing engine's threaded arrival search, not from the extraction reader, and the same
script on the same inputs ran through in run 41 (runs/41_local_repair.rst), which takes this routed database to
sign-off.

Not run in this session: the repair on the routed block, the final report, the hand-off views, the sign-off and the
own checks (run 41).
