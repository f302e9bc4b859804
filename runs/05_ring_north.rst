Ring moved into the north band
==============================

The trial route of run 4 overflowed over all eight SRAMs. Over a macro only M6 runs east and west, and the
576 ring wires between the two ring stages took about two thirds of its tracks at y 2 to 82 um, so every
other net that had to cross a bank spilled onto the blocked M2 and M4. The ring pins now stand at y 86 to
138 um on both edges, still on M4 and still pairwise at one height, and the ring stages follow them into
the top of the edge columns. The ring then crosses the block in the north band, where M2, M4 and M6 are all
free. Within each column the flops take three staggered places, since the pins now stand about three to a
row.

The RTL is the one at the head of the branch when the run started (``TXN_ENTRIES`` of 12), so the timing
is not a like-for-like comparison with run 4.

======================== ============= =============
                         run 4         run 5
======================== ============= =============
placed instances         58,088        54,292
SLVT share of cells      7.3%          8.4%
utilization              50%           49%
WNS at SS (ps)           -21.4         -31.6
TNS at SS (ps)           -98.8         -138.9
worst hold (ps)          3.6           4.5
trial route overflow     44,809        8,362
trial route wirelength   901,975 um    792,111 um
======================== ============= =============

The trial route now overflows only over the inner SRAM of each bank (x 100 to 118 um and 162 to 179 um),
from the south edge up to y 84 um::

    M2     739535    236092   31.92%    3 /  0 / 1505
    M4     744599    269292   36.17%    4 /  0 / 5815
    M6     638050    279185   43.76%    2 /  0 / 1007
    Total 4541642   1216683   26.79%    9 /  9 / 8362

The nets in those cells join the inner way channels (x 84 to 100 um and 180 to 196 um) to logic in the
centre column, and some join the inner channels of both banks. The state update and part of the
transaction table had filled the centre column below the north band, and from there every wire to its
bank crosses the inner SRAM. Run 6 closes the centre column above the register block.

.. image:: 05_ring_north.png

The worst setup path runs from the register block to a bank 1 SRAM address, 32 ps short with ideal
clocks::

    u_regs.u_mesh.entry_cmd_bank$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)   138.5
    place8121/Y (BUFx6f_ASAP7_75t_L)       fanout 3                    1098.2
    u_lookup1.u_sram0.u_macro/addr_in[5] (fakeram_256x128)            1122.6
    slack (VIOLATED)                                                    -31.6

Clock tree on this placement
----------------------------

The clock tree stage was tried once on this database before the floorplan changed again. The tree builder
put the 60 clock gates and the eight SRAMs on a tree of their own, apart from the 1,913 ungated flops
(``CTS-0011 Clock net "mesh_clk" for macros has 60 sinks``). The SRAM clock pins were therefore taken off
the mesh clock before the tree was built and given a BUFx12 each, fed from the net ahead of the nearest
ungated leaf buffer. Setup repair after the tree ended at +0.2 ps, and hold repair stopped short::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2376 hold buffers.
    final |  0 | 2376 | 0 | +4.9% | -132.427 | -11798.238 | u_regs.u_mesh.reg_write_data_q[5]$_SDFFE_PP0P_/SI

The worst hold misses are scan inputs between neighbours on a chain, one behind a clock gate and one on an
ungated leaf, and the SRAM write data of bank 0. The ungated leaves in the centre column hang on a level 4
net that runs 80 um from the north band, so one leaf buffer took 175 ps at FF and clocked its flops late,
and the two bank 0 SRAMs fed from the same net were clocked late as well. The HB delay cells, which the
platform bars with every ``*xp*`` cell, are now allowed for the repair after the tree.

Not checked on this run: detailed routing and anything after it. The SRAM figures rest on its typical view
with the 10% derate, so they are estimates.
