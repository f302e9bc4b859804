Run 42: release 1.3 from one make signoff in a fresh clone
===========================================================

Run 42 is `make signoff` in a fresh clone of main at 9e15d8b, with an empty HOME, in a folder under
/var/cache and with its own empty `build/`, on twelve threads for the flow. Nothing else used more than three
cores while it ran. The flow files are those of fbab941, so the run rebuilds release 1.3 from synthesis and
runs the whole ECO stage (in-place repair, then the local repair) as one piece, which run 41 did not.

During the detailed route the clone was moved forward to 9db0aba. Between the two commits only tb/,
doc/ and the README changed, none of which the flow reads. The sign-off step therefore ran the bench of
70e3bd5, with its cases of DR-52 and DR-53, on the RTL and on both netlists.

Flow
----

Every reading point repeats runs 40 and 41. The first global route had no overflow at the same demand, the
stored route read the same slack, and the detailed route started from and ended at the same counts::

    Total          4644562       1276955           27.49%             0 /  0 /  0
    post_global_route: second round setup -1.4 ps, hold 15.0 ps, 40 slew misses, 0 capacitance misses
    [INFO DRT-0199]   Number of violations = 29143.
    [INFO DRT-0199]   Number of violations = 0.

The in-place repair ran through without the stop of run 40 (ORD-2018), and both repairs chose the same cells
as in run 41::

    eco: 39 clock buffers moved for the port registers, 154 left outside
    eco_local: hold at u_egress.g_cmp_entry[1].entry_q[9]$_DFF_P_/SI from -13.3 ps to 7.8 ps with HB2xp67_ASAP7_75t_R
    eco_local: 16 loads of net12029 over the slew limit take a BUFx4f_ASAP7_75t_R at 120.6 109.7 um
    route_local: nets rerouted: 7: _00193_ _07024_ _24687_ hold_eco_0_net18857 net12029 net18685 slew_eco_0_net18858
    route_local: router violations: 0
    extract: 5_4_eco_local fast setup WNS 244.1 TNS 0.0, hold WNS 5.6 TNS 0.0 (ps)

The window route took 941 s on twelve threads, against 2,699 s on eight in run 41, and gave the same
extraction. The layout picture of the final GDS (`make layout-image`) is byte for byte run 41's, so
runs/41_layout.png stands for this run too.

=============================== =========== ===============================================
step                            ended after notes
=============================== =========== ===============================================
synthesis                       3 min
floorplan and placement         13 min
tree stage                      34 min      with its setup and hold repair
route stage to the stored route 1 h 3 min   repair on the global route, two rounds
detailed route                  2 h 22 min  1 h 15 min, 0 violations
ECO stage                       2 h 48 min  in-place repair, local repair and their extractions
final database and views        3 h 8 min
sign-off and own checks         3 h 35 min
=============================== =========== ===============================================

Sign-off
--------

::

    SIGNOFF OPEN snoop_filter (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SCAN PASS 16 chains, 9272 bits compared
    XCHECK PASS
    placed instances 60654 (fill excluded), planned about 61000 for 6_final.odb
    SLVT cells 5657 of 55143 standard cells, 10.3%
    u_lookup0 u_lookup0.u_sram0.u_macro/rd_out[72]     u_lookup0.hit_way_l[2]$_SDFF_PP1_/D                248.6
    u_lookup1 u_lookup1.u_sram0.u_macro/rd_out[84]     u_lookup1.hit_way_l[2]$_SDFF_PP1_/D                243.7
    check_floorplan: all targets met

The goals check is open on the sustained rate alone (75%), the row of signoff/pending. The lock check had
nothing to compare, because the clone does not lie beside the lock. It passed in the project's own checkout at
70e3bd5 (`signoff run --only lock,design,bench,coverage,mutants`). The record step rewrote runs/signoff.csv
with the committed content.

The gate-level runs passed on both netlists with the bench of 70e3bd5 (24 of 24 items, each from three random
SRAM fills and from all ones). They had not been run with the bench's checks of df6df16 and 70e3bd5 before.

=============================== ======================= ======================= =================
sign-off                        run 41 (fbab941)        run 42 (9db0aba)        limit
=============================== ======================= ======================= =================
checks passed                   28                      27, lock not applicable
setup at SS, func               +20.3 ps                +20.3 ps                >= 0
setup at SS, shift              +346.5 ps               +346.5 ps               >= 0
hold at FF / TT / SS            +5.6 / +7.0 / +8.7 ps   +5.6 / +7.0 / +8.7 ps   >= 0
pins over the slew limit        0                       0                       0
port register skew at SS        57.0 ps                 57.0 ps                 58.8 ps
clock slew                      31.8 ps                 31.8 ps                 60 ps at TT
IR drop                         0.82%                   0.82%                   3%
power                           51.1 mW                 51.1 mW
placed instances                60,654                  60,654                  61,000 within 5%
SLVT share                      10.3%                   10.3%                   25%
lookup read, bank 0 / bank 1    +248.6 / +243.7 ps      +248.6 / +243.7 ps      >= 0
gate-level bench                24 of 24 (bench of      24 of 24 (bench of
                                fbab941)                70e3bd5)
=============================== ======================= ======================= =================

Hand-off read-back
------------------

`make handoff-readback` then ran in the same clone (1 h 2 min, the hand-off stage written again first). Every
view was read::

    abstract: 1719 signal pins, 1719 on the edge, layer and position of pin_order.txt (1719 lines)
    netlist: 16 chains in scan_chains.txt, lengths 199 to 510, 7848 members, 0 chains whose member count differs from the stated length
    waymap: 1024 way registers traced to their SRAM bit, 0 not at the bit of the stated map
    ports slow: models against the block at 16 fF, 0 figures optimistic by more than 1 ps, 0 pessimistic by more than 10 ps, 0 ports unmatched
    ports fast: models against the block at 16 fF, 0 figures optimistic by more than 1 ps, 0 pessimistic by more than 10 ps, 0 ports unmatched
    constraints shift fast: the view's figures equal the project's constraints' on the database
    readback: every view read

The late and early models agree with the block within 0.1 ps at 4 fF, 0.3 ps at 2 fF and 0.6 ps at 16 fF at
both corners (`hrdata[7]` at SS, `snp_flit[97]` at FF, each the most optimistic). Each of the four constraint
views, read alone on the netlist and SPEF, gave the worst setup and hold and the named ports' slack of the
project's constraints on the database, with no warning. This completes the read-back that run 41 left at SS.

The extraction leaves 674 drivers without parasitics. 626 are the tree's dummy loads (`clkload*`), which drive
nothing, and 20 are inputs that reach no cell (`htrans[0]`, `hwdata[31:13]`), as in release 1.0. The other 28
are leaf clock buffers (`clkbuf_leaf_143_mesh_clk_regs` and others, BUFx12 in L) whose output nets have no load
in the netlist: 15 hang on `clknet_4_1__leaf_mesh_clk_regs`, 8 on `clknet_4_8__`, 3 on `clknet_4_9__` and 2 on
`clknet_4_6__`. They serve no function and load those four nets. They are taken to be leaves whose registers
the tree stage moved to the port register groups, and the tree stage does not remove them. Neither the
sign-off nor the own checks report them. Removing them changes the arrival at every register below those four
nets, so it belongs in the tree stage of the next layout rather than in an ECO on this one, where the port
register skew has 1.8 ps of margin. It has not been done.
