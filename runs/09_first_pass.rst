First full pass to a routed block
=================================

Run 9 took the RTL of the third design review (7508083: a recall pool as large as the request table,
six-bit transaction ids, credits counted during the initialization) from synthesis through detailed
routing, with the clock and scan steps of run 8. It is the first run of this block to reach a routed,
extracted database, fill and GDS.

======================== ================================
synthesized cells        46,135 (17,454 um2 with SRAMs)
placed instances         56,492, SLVT 6.8% of cells
instances after tree     59,578
hold cells after tree    1,352 (576 on the ring inputs)
setup after tree repair  +0.1 ps (placement parasitics)
global route overflow    0 (31.6% usage, M2 40.0%)
detailed route           0 violations after 10 iterations
wire length              845,978 um, 764,223 vias
======================== ================================

`signoff run --early` on the placed database passed in both modes (lock, placement, exceptions,
constrained, sdc).

Detailed routing
----------------

The route stage began on six threads beside run 8. Two detailed routes of this size did not fit in 47 GB,
so this one was held until run 8 was stopped, and then restarted on fourteen threads from the same global
route. It took 3 h 14 min and peaked at 28.5 GB::

    [INFO DRT-0199]   Number of violations = 31636.
    [INFO DRT-0199]   Number of violations = 7498.
    [INFO DRT-0199]   Number of violations = 7242.
    [INFO DRT-0199]   Number of violations = 505.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Timing on extraction
--------------------

The routed block was extracted in a session of its own (flow/extract.tcl) and timed at both corners::

    extract: 5_4_eco_before slow setup WNS -494.5 TNS -208519.3, hold WNS -76.3 TNS -5023.3 (ps)
    extract: 5_4_eco_before fast setup WNS 68.0 TNS 0.0, hold WNS -124.0 TNS -14229.8 (ps)

The tree stage had read +0.1 ps of setup and no hold miss on placement parasitics. Two causes stand out
in the worst paths.

The worst setup path carries an entry read's 64 bits from the write stage to the register block. The
write-stage operation register selects one way of eight through a net of 48 loads (374 ps in one BUFx5),
and the result then crosses from the bank's update logic to the register band in the centre column
(an OA211x2 driving 46 fF with a 389 ps slew)::

    u_arbiter.op_w[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)                 666.5
    place12915/Y (BUFx5_ASAP7_75t_L)          fanout 48               1315.0
    _66894_/Y (OA211x2_ASAP7_75t_R)           46.2 fF, slew 388.8     1724.7
    u_regs.u_mesh.entry_data[11]$_SDFF_PP0_/D                          2014.2
    slack (VIOLATED)                                                   -494.5

The path does the way selection and the crossing of the block in one cycle, which placement estimates
hid. Entry reads are not latency-bound, so a register stage between the way selection and the register
block removes it. That is an RTL change, which this report calls for, and it was not made in this run.

The worst hold path at FF shows the clock tree itself: the gate of one row register group of bank 0's
update (`u_update0.g_row[3].u_gate`) is reached from its leaf buffer over a wire of 72 fF that adds 176 ps,
so the capturing registers are clocked 200 ps after the launching channel registers::

    clkbuf_leaf_16_mesh_clk/Y (BUFx12_ASAP7_75t_L)        71.9 fF     168.6
    u_update0.g_row[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)          344.8
    u_update0.g_row[3].row_q[126]$_DFF_P_/CLK                          407.8
    slack (VIOLATED)                                                   -124.0

The tree builder treats the 60 clock gates of the mesh clock as sinks of the top tree, and a gate far from
its leaf buffer gets a long, unbuffered wire that the M5 estimate of the tree stage priced low. The next
tree must place a buffer at each clock gate (or the gate beside its leaf) and hold the clock wires to the
upper layers with a non-default rule.

Repair on the routed block
--------------------------

The ECO stage (flow/eco.tcl) was run with the repair on a copy of the routed database. It read the
extraction above, fixed 278 slew misses (141 buffers, 41 resized cells), and stopped in the first setup
iteration::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -476.476 | -91127.7 | -164937.2 | 1713 | u_lookup0.u_sram1.u_macro/wd_in[87]
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The repair runs inside an incremental global route (`global_route -start_incremental`), which on a
database loaded after detailed routing rebuilds its routes from the wires and finds pins that no segment
reaches. The same stage had run through its repair on run 8's global-route database. The stage now passes
the routed block through by default (`ECO_REPAIR=0`), so that the final report, GDS and sign-off are made
from the routed block as it is. A repair that edits the netlist first, removes the wires of the nets it
changed and then routes globally and in detail, without an incremental session, is the next attempt. The
setup misses of the entry read path and the clock gate wires are in any case beyond what a repair on this
placement can recover, and need the RTL register stage and the new tree above.

.. image:: 09_first_pass.png

The routed block from its GDS (`make layout-image`): M2 to M7 and the M9 straps. The north band holds the
control logic and the ring, and the eight SRAMs stand in the south half with the way channels between them.

Sign-off
--------

`signoff run signoff/snoop_filter.toml -D variant=base --record` was run on this database at 869981c
(8 cores, patience 3). Most checks that could not run before now pass: design, bench, coverage, mutants,
size, structure, crossings, equivalence, placement, macros, grid, routing (no router marker, no open or
short), antennas (the kit has no rules), power, IR drop, DRC (markers only in the rules that stock blocks
break too, on 79 of 392 windows), LVS (by tracing, the kit has no deck), parasitics, corners, the SDC
checks and the exceptions. Their old pending rows, which said that no routed database existed, made each
of those checks fail as stale, and they are removed.

What stays open, from the run's own lines::

    fail setup/func/SS: -0.49447 ns (at least 0), u_arbiter.op_w[2]$_DFF_P_/QN to u_regs.u_mesh.entry_data[11]$_SDFF_PP0_/D; 1866 of 16403 endpoints miss
    fail hold/func/FF: -0.12398 ns (at least 0), u_lookup0.g_channel[3].g_way[1].way_q[62]$_DFF_P_/QN to u_update0.g_row[3].row_q[126]$_DFF_P_/D; 196 of 16354 endpoints miss
    fail hold/shift/SS: -0.1904 ns (at least 0), scan_in[4] to u_update0.g_row[3].row_q[49]$_DFF_P_/SI; 190 of 16365 endpoints miss
    fail slew/func/SS: 8593 pins over; worst u_ring_east.data_out[17]$_DFF_P_/SE 356.4 ns (at most 0.32)
    fail port_skew/func/SS/mesh_clk: 0.081001 ns (at most 0.0588), u_regs.u_mesh.event_q[6]$_SDFF_PP0_/CLK
    fail slew/func/TT: 202.98 ps (at most 60), u_lookup1.g_channel[1].g_way[0].parity_q$_DFF_P_/CLK; 70 of 7625 pins over

The slew misses are the scan enable net. The flow repairs with `scan_en` held at 0 by case analysis, so
no tree was ever built for it, and it drives every scan flip-flop from one port buffer. The flow's repair
must see `scan_en` as a live net, as the scan notes of the closing document advise.

The gate-level runs of the synthesized netlist failed from a random start at the first edge::

    BENCH FAIL mesh cycle 1 hclk cycle 0 srsp_credit: expected 0, seen 1

The mesh domain resets synchronously, so its outputs are undefined until an edge has seen the reset, and
the bench compared them from the first edge. The interface document now states that the outputs are
defined from the second rising edge after `mesh_rst_n` falls, and the bench judges them from there. A
rerun of design, bench and gatesim (`--out build/signoff/run9-gatesim`) then passed all 24 gate-level
runs on both netlists.

The project's own checks on the same database: the scan shift simulation of the final netlist passed
(`SCAN PASS 16 chains, 9019 bits compared`), the four-state reset check passed (`XCHECK PASS`), and the
size check failed at 59,578 placed instances (`SIZE FAIL`, 19% over 50,000) with SLVT at 6.9%, and the floorplan check passed on the placed database (`check_floorplan: all targets met`: utilization, keep-outs, pin sides, macro orientation, chains, routing layers, no withdrawn macro).

The faults check could not run its clean cases, because the scan and size faults wrote their databases to
folders of their own that exist only after the fault is built, and the sign-off command's copy of a
project of over 3 GB carries only the files that a fault names::

    error slvt_heavy_placement: the command fails without the fault: [ERROR ORD-0007] build/size-fault/3_place.odb does not exist.

Both faults now change the placed database of the copy in place, and `--only faults` then passed 3 of 3.
The verdict of the whole run, SIGNOFF FAIL, was given before that change and before the pending rows were
brought up to date, and no second whole run was made in this session.

A second whole run at f8c9720, with the pending rows brought up to date, the bench fix and the faults
fix, ended::

    SIGNOFF OPEN snoop_filter (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record
