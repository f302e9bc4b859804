Ring outputs at the east edge
=============================

Cause
-----

Run 37's global route ran out of east-west tracks in the column of routing cells at x = 272.5 um, beside the
ring output pins. Read on its tree-stage database, every net that crosses that column lies above y = 80 um, where
the 576 `ring_out` pins stand in 52 um, and the crossings come from the ring outputs themselves. Each output ran
from its register through the inverter behind QN, two or three buffers that placement repair had added (`place*`,
BUFx2 to BUFx5) and a BUFx16f port buffer to the pin::

    wire3785      BUFx16f   271.19 114.21
    place12809    BUFx5     274.27 113.40
    _63159_       INVx1     268.22 113.40
    u_ring_east.data_out[300]  SDFHx1  269.84 113.13

The ring column step had put all of them at one point per bit, and legalization spread them several microns to
either side, so that a bit's nets crossed the column up to three times. Counted by the pins' x range in steps of
0.5 um from x = 262 to 279 um, 1,924 nets crossed the busiest column.

Change
------

Before global routing (a5214a5, `flow/ring_out_chains.tcl`), each ring output is reduced to its register, the
inverter and one port buffer, which becomes a BUFx4f for the 4 fF port load and a few microns of wire, and the
bits of each row are packed against the core edge in their registers' order. On run 37's tree-stage database this
removed 1,056 buffers, moved cells by at most 6.2 um in legalization and left 1,405 nets across the busiest column.

Run 38 is `make global-route` in a worktree at a5214a5 on twelve threads, from run 37's tree-stage database::

    ring_out_chains: removed 1056 buffers between the ring registers and their port buffers
    ring_out_chains: 1728 ring cells packed against the east edge
    Total          4644562       1295107           27.88%             0 /  0 /  0

The first global route had no overflow after 6 of its 30 extra rounds (run 37: 16 after 30), with 7% less
demand.

Repair on the route
-------------------

The repair on global-route parasitics then ran 140 minutes (8,425 s). Setup ended at -46.0 ps with 922 endpoints
under the 80 ps margin, the worst among the recall entries' line registers. Hold started at -282.1 ps on scan
links into the register block's mesh registers, with 1,233 endpoints and -45,829 ps of total, and ended at
-145.2 ps (`u_regs.u_mesh.mesh_ready`, SI) after adding 1.7% of area in hold buffers::

    final |       0 |     558 |      238 |     15 |   115 |    +0.1% |  -45.993 |   -45856.1 |    -6196.2 |    922 | u_txn_table.g_recall\[9\].line_q\[14\]$_DFF_P_/D
    final |       0 |      14 |            0 |    +1.7% | -145.170 | -2304.437 | u_regs.u_mesh.mesh_ready$_DFF_P_/SI

A hold miss of 145 ps on a scan link stays a miss in the shift mode at sign-off, and the repair on the routed block
only swaps threshold voltages, so the run was stopped before the second round of the route stage. No stored route
was written.

Cause of the skew
-----------------

On run 37's tree-stage database, which run 38 shares, the transaction table's state registers are clocked 687 ps
after the clock port at SS on placement parasitics and the recall entries' line registers, on their gated branch,
487 ps. The tree stage's port register step had given 184 late port registers (west ring column and register
block) a BUFx12 each, 150 of them on `delaynet_22_mesh_clk`, one of the series buffers above the ungated tree::

    delaybuf_22_mesh_clk/Y (BUFx12)  fanout 151, 214.2 fF, slew 254.0 ps
    delaybuf_23_mesh_clk/Y (BUFx12)  163.6 ps

Taken off their feeds in a scratch session, those buffers moved the output of `delaybuf_23_mesh_clk` from 322.7 to
190.6 ps, the root of the ungated tree from 444.2 to 280.7 ps and the state registers from 687.1 to 523.3 ps, while
the recall line registers stayed at 486.8 ps. The spread of all register arrivals fell from 531 to 142 ps. The
late ungated tree is what the setup repair of runs 37 and 38 spent hours on, and what the scan links between gated
and ungated registers missed hold by. Run 39 tries the fix.

=========================================== ==================== ====================
                                            run 37               run 38
=========================================== ==================== ====================
nets across the busiest east column         1,924                1,405 (before routing)
first global route                          16 overflows         no overflow
repair on the route, setup                  not reached          -46.0 ps, 922 endpoints under 80 ps
repair on the route, hold                   not reached          -145.2 ps
stored route                                none                 none (stopped)
=========================================== ==================== ====================

Not run: the detailed route, the repair on the routed block, the sign-off and the own checks.
