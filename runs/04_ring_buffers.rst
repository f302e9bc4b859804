Ring port buffers with their flops
==================================

The port buffers and inverters between each ring pin and its flop now move with the flop after global
placement, as the trial route in run 3 suggested. The RTL changed between runs 3 and 4 (7,597 flops
instead of 7,208), so the timing figures are not a like-for-like comparison of the placement alone.

This is the first run in which every check of the flow passes: ``ci_checks`` in both modes, the floorplan
check and the early sign-off, which ends ``SIGNOFF PARTIAL`` with lock, placement, exceptions,
constrained and sdc passed. The bad floorplan case still fails with its nine misses.

======================== ============= =============
                         run 3         run 4
======================== ============= =============
placed instances         62,588        58,088
standard cells           56,471        51,971
SLVT share of cells      7.0%          7.3%
utilization              51%           50%
WNS at SS (ps)           -2.1          -21.4
TNS at SS (ps)           -2.1          -98.8
worst hold (ps)          -2.7          3.6
trial route overflow     121,771       44,809
trial route wirelength   1,123,800 um  901,975 um
======================== ============= =============

The run 3 route figures are from the trial on the run 1 placement with the buffers moved by hand. The
worst path is again in the transaction table, from an entry state into a recall entry in U::

    u_txn_table.state[0][23]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)        130.5
    place7822/Y (BUFx3_ASAP7_75t_L)      fanout 39                     915.2
    u_txn_table.g_recall[2].line_q[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  1103.5
    slack (VIOLATED)                                                    -21.4

.. image:: 04_ring_buffers.png

The trial route still overflows, mostly on M4 (31,051) and M2 (8,142). In 20 um bins the overflow sits
over the inner SRAM of each bank and its channel edge (x 100 to 120 um and 160 to 180 um), and is
largest in the bottom 20 um, where the SRAM address and control pins are and the south pins feed the
centre column::

    y  0:  x 40 805   x 60 1616   x 100 3833   x 160 3358   x 200 1392   x 220 677
    y 20:  x 40 372   x 60  608   x 100 2469   x 160 2217   x 200  892   x 220 455

Over the SRAMs only M6 runs east and west, and the 576 ring wires share it with every net between the
centre column and the outer channels. The overflow therefore lies along the SRAM field rather than at
the channel mouths, and soft blockages were not added. The placement is not yet routable as it stands.
Spreading the ring pins over more than y 2 to 82 um, or keeping the centre-to-bank nets in the north
band, would relieve M6, but both change the floorplan of the specification and need its review first.

From an empty build, ``make ci-place ci-floorplan ci-early`` took 22 min 41 s on 4 threads, well above
the 12 minutes aimed at: synthesis 4:21, floorplan 2:06, placement 10:06 (global placement alone 6:45)
and about 6 minutes of checks and early sign-off. Timing-driven global placement is most of the excess.

Not run: routing, clock tree, hold repair and every check after placement. The hold figure has ideal
clocks, and the SRAM timing rests on its typical view with the 10% derate.
