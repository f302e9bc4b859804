LVT clock tree, SRAM clock lead and chains by clock gate
========================================================

Run 8 took the frozen RTL (f42e276) from synthesis with three changes to the clock and scan steps, all
aimed at the 4,910 hold cells of run 7. The scan chains keep the flip-flops of each clock gate together,
so that a shift path seldom joins a gated branch of the tree to a free one. The tree is built of
BUFx12_ASAP7_75t_L instead of the RVT buffer, because the RVT tree had about 640 ps of insertion delay at
SS (read at run 7's SRAM clock pin) and a 230 ps spread between the registers that feed one SRAM. Each
SRAM clock buffer is now fed from the tree level whose measured arrival at the fast corner comes nearest a
35 ps lead over the mean of the registers that drive the SRAM's inputs. The tree stage prints its choice::

    post_cts: u_lookup0.u_sram0.u_macro level 3 arrives 212.2 ps, target 175.9 ps
    post_cts: u_lookup0.u_sram0.u_macro clocked from clknet_1_0_0_mesh_clk_regs, level 3 above its leaf

Levels above the third arrive later again, because their wire to the SRAM is long, and the level below the
root arrives 60 ps too early. The lead reached is therefore about 10 ps, and hold buffers cover the rest
of the SRAM's 50 ps hold. The tree stage then ended with::

    final |  0 |  16 |  16 |  0 |  2 |  +0.0% |  2.351 | -44210.8 |  0.0 |  0 | u_lookup1.u_sram0.u_macro/ce_in
    [INFO RSZ-0032] Inserted 1185 hold buffers.

======================== ============= =============
                         run 7         run 8
======================== ============= =============
hold cells after tree    4,910         1,185
instances after tree     62,056        57,629
SLVT share after tree    n/a           10.6%
setup WNS after repair   +0.9 ps       +2.4 ps
======================== ============= =============

The route stage, with clock wires held to M4 to M7, routed globally without overflow (wirelength
920,625 um). Detailed routing on eight threads ended its first iteration after 55 minutes at 22 GB::

    [INFO DRT-0199]   Number of violations = 29055.
    Short                0   2973    117    935     19    805     42    231     23    234      9     12
    eolKeepOut           0   6534      0   1715      0   1466      0    159      0     30      0      0

Run 9, with the RTL changes of the third design review, had reached the same step by then, and two
detailed routes of this size do not fit in memory side by side. Run 8 was stopped, so it has no DRC count,
extraction or sign-off.

Its global-route database was used to try the repair stage that follows routing (flow/eco.tcl) with
global-route parasitics in place of extraction. Before repair it read, in ps::

    eco: before slow setup WNS -415.6 TNS -44295.4, hold WNS -6.3 TNS -6.3 (ps)
    eco: before fast setup WNS 71.1 TNS 0.0, hold WNS -39.0 TNS -324.8 (ps)

The worst path runs from the write-stage operation register (`u_arbiter.op_w`) through a select net to the
register block's entry data, with one BUFx3 at 527 ps of slew-bound delay. repair_design fixed the slew
(306 buffers in 145 nets) and left setup at -169.4 ps on an SRAM write data pin. That path starts at the
injection position register in the register band (`u_regs.u_mesh.inject_position`), whose clock leaf buffer
in the band adds 130 ps, while the SRAM's own buffer is fed high in the tree, so 190 ps of skew stands
against it. With global-route parasitics as the only source, repair_timing spent more than ten minutes in
its first iteration on one thread and the try was stopped. The placement estimate of the tree stage was
thus about 170 ps optimistic for this block, and the skew between the register band's leaves and the SRAM
clock buffers is the first thing to read on the extracted run 9.
