Port registers of a leaf on one buffer
======================================

Change
------

Run 38 found that the tree stage's port register step had given each of 184 late port registers a BUFx12 of its
own, 150 of them on one net of the series buffers above the ungated tree (runs/38_ring_outputs.rst). In run 39
the late port registers of a leaf share one buffer at their middle, and each group is fed, as before, from the
level above its leaf that brings its mean arrival nearest the mean of all registers, with every group tried at
the same level at once. Run 39 is `make global-route` in a worktree on twelve threads, from run 37's placement
(placement and synthesis unchanged, so only the tree stage and later ran).

Result
------

The step made 34 groups (12 registers at most) in place of 184 buffers, but the level sweep measured the top
levels with all 34 groups on them, whose load itself made them late. Seven groups chose the clock port's own net
and 18 `delaynet_24_mesh_clk`, both above the register tree::

    post_cts: clkbuf_port_0 level 9 arrives 487.0 ps, mean 490.4 ps
    post_cts: clkbuf_port_0 clocked from mesh_clk, level 9 above its leaf

The tree stage's setup repair started better than run 37's and then stopped improving at -42.8 ps on
`u_regs.u_mesh.event_q[6]` for more than 700 of its iterations::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -226.186 |   -59717.6 |   -29840.9 |    763 | u_regs.u_mesh.event_q\[6\]$_SDFF_PP0_/D
  950* |       0 |     539 |      299 |     23 |    83 |    +0.2% |  -42.778 |   -44512.4 |      -59.3 |    763 | u_regs.u_mesh.event_q\[6\]$_SDFF_PP0_/D

The run was stopped there, in favour of run 40, whose tree stage had passed it. No tree-stage database was
written.
