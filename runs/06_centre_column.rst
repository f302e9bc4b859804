Centre column closed above the register block
=============================================

In run 5 the state update and part of the transaction table filled the centre column (x 118 to 162 um)
below the north band. Their wires to the way channels crossed the inner SRAM of each bank, over which M6
is the only east-west layer, and the trial route overflowed there. The centre column is now closed above
a 25 um register band at the south edge (x 119.88 to 160.12 um, y 26.08 to 87.08 um). The register block
and the synchronizers stay in that band under their south pins, and everything else that talks to both
banks is placed in the north band, where the wires to the channels come down through the channel tops.

The first attempt made only a placement blockage. The tap cell step still filled the rows under it, and
detailed placement refused the taps and end caps there::

    [WARNING DPL-0004] Placed in rows check failed (568).
    [ERROR DPL-0033] detailed placement checks failed.

The rows are now split at the column edges before the tap cells go in, and the blockage stays as the
record of the keep-out that the floorplan check reads.

======================== ============= =============
                         run 5         run 6
======================== ============= =============
placed instances         54,292        55,520
SLVT share of cells      8.4%          8.1%
utilization              49%           49%
WNS at SS (ps)           -31.6         40.3
TNS at SS (ps)           -138.9        0
worst hold (ps)          4.5           5.1
trial route overflow     8,362         800
trial route wirelength   792,111 um    798,513 um
======================== ============= =============

With the logic out of the column, the worst setup path is the issue stage to a bank 1 SRAM address, now
40 ps inside the period with ideal clocks::

    u_arbiter.op_l[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)             141.3
    place10020/Y (BUFx2_ASAP7_75t_L)       fanout 1               1049.9
    u_lookup1.u_sram0.u_macro/addr_in[5] (fakeram_256x128)         1050.7
    slack (MET)                                                      40.3

.. image:: 06_centre_column.png

The 800 cells of overflow left after the two-iteration trial lie over the inner SRAMs below y 40 um,
where the register band reaches the inner channels. A global route with the 30 iterations of the route
stage was tried twice on this placement, and both ended without overflow:

============================ ============= ==============
M6 reserve                   0.25          0.15
============================ ============= ==============
overflow                     0             0
wirelength                   848,001 um    829,482 um
M6 usage                     35.7%         34.5%
global route runtime         4 min 25 s    2 min 49 s
============================ ============= ==============

With the platform's reserve the router cleared the crossings over the inner SRAMs only by detours, which
cost 2% more wire and half as much time again. Over the SRAMs the M6 tracks are long and straight, with
no pin and no via between the channels, so the detailed router needs less reserve there than the
platform assumes. The route stage sets 0.15 on M6 in its own hook, which the placer never reads.
