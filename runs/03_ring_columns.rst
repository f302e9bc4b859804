Ring stages beside their pins, SLVT allowed
===========================================

Two changes went into this run. After global placement, each ring flop is moved next to its pin, stage 1
in the west column and stage 2 in the east column, and detailed placement legalizes them there. Synthesis
may also use SLVT cells (``ASAP7_USE_VT`` RVT LVT SLVT), since run 1 missed setup by 449 ps on logic depth
alone.

======================== ============= =============
                         run 1         run 3
======================== ============= =============
Vt flavours              RVT LVT       RVT LVT SLVT
placed instances         63,376        62,588
standard cells           57,298        56,471
SLVT share of cells      0%            7.0%
utilization              51%           51%
WNS at SS (ps)           -448.9        -2.1
TNS at SS (ps)           -145,368      -2.1
worst hold (ps)          16.3          -2.7
======================== ============= =============

SLVT stays well under its limit of 25% of cells. The worst path is now the bank arbiter to the SRAM address in R, 2 ps short, and the recall entries of the
transaction table follow within 1 ps::

    u_arbiter.op_l[57]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)     146.3
    place8317/Y (BUFx2_ASAP7_75t_L)      fanout 30           792.1
    place8133/Y (BUFx10_ASAP7_75t_L)     fanout 4           1064.0
    u_lookup0.u_sram0.u_macro/addr_in[5] (fakeram_256x128)   1093.1
    library setup time                                         -50.0
    slack (VIOLATED)                                            -2.1

The address fans out to the four SRAMs of a bank across both way channels, and the last buffer drives
32 fF. The SRAM figures rest on its typical view with the 10% derate, so they are estimates.

.. image:: 03_ring_columns.png

The ring flops now sit in the edge columns. A trial global route on the same placement showed that the
port buffers and inverters between pin and flop had stayed where the flops used to be, so each ring bit
still crossed the block three times. Moving those cells with their flops cut the trial route as follows,
which is what run 4 does in the flow::

    before:  Total  4541361  2317397  51.03%  35 / 23 / 305037    wirelength 1472121 um
    after:   Total  4541361  1746294  38.45%  28 / 20 / 121771    wirelength 1123800 um

The remaining overflow lies on M4 (86,002) and M2 (22,773), in and beside the inner way channels of both
banks (x 100 to 120 um and 160 to 180 um), where only M6 crosses the SRAMs. Soft blockages at the
channel mouths were not tried, because the overflow sits along the whole channel height and not at the
mouths. Routing itself was not run.

The shift check failed on this database with ``FAIL shift Warning: There are 5848 unconstrained
endpoints``, starting at ``cmp_flit[0]``. Those registers sit behind clock gates, and OpenSTA passes no
clock edge through an ICG whose SE is held at 1 by the shift case analysis. Sign-off times them, so the
check now counts such endpoints apart and still fails on any other. The early sign-off also failed once
on this database, because no limit gives scan_in an input budget in func. In func, scan_in is now held
low by case analysis like scan_en.
