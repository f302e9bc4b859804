First placement of the integrated slice
=======================================

The integrated RTL was synthesized with RVT and LVT cells and placed on the trial outline of 280 x 140 um.
The synthesized netlist has 51,815 cells, 7,208 of them flops, 63 clock gates and the eight SRAMs, in
17,856 um2 with the SRAMs. After the scan swap and the tap cells the floorplan stood at 49.1% of the
38,257 um2 core. Global placement took 424 s of the place stage.

Figures are from the placed database with placement parasitics and ideal clocks, func mode, in ps.

======================== ==========
placed instances         63,376
standard cells           57,298
buffers                  10,062
tap and end cells        6,070
utilization after repair 51%
WNS at SS                -448.9
TNS at SS                -145,368
worst hold               16.3
routability congestion   1.14 (global placement)
======================== ==========

The worst paths run from the issue stage (``u_arbiter.op_u``) into the recall entries of the transaction
table, about twenty levels of logic in U, and are not a placement problem::

    u_arbiter.op_u[58]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)      97.5
    ... 17 more levels
    u_txn_table.g_recall[3].line_q[33]$_DFF_P_/D             1536.8
    slack (VIOLATED)                                          -448.9

The picture shows flops by unit: lookup (blue), state update (green), transaction table (red), arbiter
(purple), ingress (orange), egress (brown), registers (pink) and ring stages (cyan). Other logic is grey
and the SRAMs are the open boxes. The lookups and updates fill the way channels as planned, the ingress
sits under the request pins and the egress under the snoop pins.

.. image:: 01_first_placement.png

Both ring stages ended up in the centre column, on the space planned for the register block. The path from
a ``ring_in`` pin through stage 1 and stage 2 to its ``ring_out`` pin is equally long wherever the two
flops sit along it, so the placer had no reason to keep them at the edges. The next runs move them to the
ring columns.

The floorplan check also found the buffers that repair adds without supply connections, because ORFS runs
no ``global_connect`` after placement. The place stage now ends with one. Its chain trace stopped at a
tail whose QN net repair had split among several buffers, and it now follows whole buffer trees.
