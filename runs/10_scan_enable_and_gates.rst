Scan enable tree and clock gate clusters
========================================

Run 10 took the RTL of eceda91 from synthesis with the fixes that run 9's sign-off called for: the entry
read registered beside the bank's rows, `scan_en` and `scan_in` left free in the flow's constraints (so that
`scan_en` is buffered and shift paths get hold repair), tree leaves of 12 sinks within 30 um, and repair on
global-route parasitics. It was stopped in global routing.

The tree stage showed where run 9's long clock gate wires came from. The tree builder treats the 70 clock
gates of the mesh clock as macros and gives them a tree of their own, clustered by its macro settings,
not by the leaf settings::

    [INFO CTS-0011]  Clock net "mesh_clk" for macros has 70 sinks.
    [INFO CTS-0011]  Clock net "mesh_clk_regs" for registers has 1864 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 176.0 um.

Repair after the tree met setup on placement parasitics and left 2,192 hold cells. Global routing then
did not converge. After 25 of its 30 extra iterations it still had 1,003 tracks of overflow in 459 gcells,
nearly all in the north-west corner (x below 20 um, y 100 to 140 um), where the first ring stage stands
beside the `ring_in` pins. That corner, 20 by 40 um, held 1,248 of the hold cells, three or four on each
ring input::

    ring_in_data[300] (in)                         246.8
    hold18443/Y (HB4xp67_ASAP7_75t_R)               297.5
    hold18444/Y (HB4xp67_ASAP7_75t_R)               354.6
    hold18445/Y (HB4xp67_ASAP7_75t_R)               406.8
    u_ring_west.data_out[300]$_DFF_P_/CLK           386.3   (capture clock, fast corner)

The ring flip-flops were clocked 144 ps after the register that the port budgets refer to (the mean
arrival), so each ring input needed that much delay. The register tree had four delay buffers ahead of its
root, one of them at the end of a 102 ps wire, added by the tree builder to match the clock gates' tree.

Run 11 clusters the clock gates within 30 um (groups of four) and drops `-balance_levels`, which the tool
reports as obsolete. Trial trees on run 11's placement, read at placement parasitics with the maximum of
both corners:

=========================================== ============ ============== ==============
tree settings                               free flops   gated flops    clock buffers
                                            mean / max   mean / max
=========================================== ============ ============== ==============
leaves 12 in 30 um, gates by default        416 / 480    396 / 426      987
leaves 12 in 30 um, gates 4 in 30 um        427 / 491    418 / 464      996
same, with `-no_insertion_delay`            311 / 376    448 / 517      948
stock settings                              435 / 528    409 / 443      1,091
=========================================== ============ ============== ==============

`-no_insertion_delay` separates gated from free flops by 137 ps and was not taken. Run 11's tree stage
then left 1,284 hold cells, 518 of them in the north-west corner.

=========================== ============ ============
                            run 10       run 11
=========================== ============ ============
hold cells after tree       2,192        1,284
in the north-west corner    1,248        518
=========================== ============ ============
