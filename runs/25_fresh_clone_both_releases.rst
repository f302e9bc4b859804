Run 25: both releases from one make signoff
============================================

Run 25 is `make signoff` in a fresh clone of main at 59adc77, with `build/` linked to an empty folder on a new
machine, on twelve threads for the flow and four for the ECO. The clone was not touched while it ran. It built
release 1.0 from synthesis to GDS, signed it off with the own checks, and then applied the ECO of release 1.1
and signed that off.

Release 1.0
-----------

Synthesis to GDS took 2 h 9 min, 1 h 21 min of it in the detailed route (0 violations), and the hand-off views,
the sign-off step and the own checks ended 2 h 45 min after the start. Every figure repeats run 20's::

    SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SCAN PASS 16 chains, 9284 bits compared
    XCHECK PASS
    placed instances 60916 (fill excluded), planned about 61000 for 6_final.odb
    SLVT cells 5165 of 55405 standard cells, 9.3%
    u_lookup0 u_lookup0.u_sram0.u_macro/rd_out[26]  u_lookup0.g_channel[0].g_way[0].hit_q$_DFF_P_/D  510.2
    u_lookup1 u_lookup1.u_sram0.u_macro/rd_out[12]  u_lookup1.g_channel[0].g_way[0].hit_q$_DFF_P_/D  589.9
    check_floorplan: all targets met

Setup is +30.8 ps at SS and hold +0.9 ps at FF, as in runs 19, 20 and 23. The record step rewrote
runs/signoff.csv with the committed content.

Output tables away from 4 fF
----------------------------

Release 1.0.1's read-back compared the models with the block with the constraints' 4 fF on every output only.
The read-back at afeafa2 also compares the output arrivals at 2 and 16 fF, each between two points of the
tables' index. On run 25's release views, which the hand-off stage of 59adc77 wrote as it wrote release 1.0.1's,
it failed at both corners::

    ports slow: models against the block at 16 fF, ring out latest arrival: 576 ports, most optimistic 7.0 (ring_out_data[322]), ...
    ports slow: models against the block at 16 fF, 545 figures optimistic by more than 1 ps, 0 pessimistic by more than 10 ps, 0 ports unmatched
    ports fast: models against the block at 2 fF, 6 figures optimistic by more than 1 ps, 0 pessimistic by more than 10 ps, 0 ports unmatched
    ports fast: models against the block at 16 fF, ring out latest arrival: 576 ports, most optimistic 8.7 (ring_out_data[322]), ...

The worst ports have the longest wires from their output buffer to the pin. `ring_out_data[322]` is driven by
a BUFx16f through 1,186 ohm and 10.9 fF of wire, against about 80 ohm on `ring_out_data[24]`, whose figures
stayed within 0.4 ps. The writer takes an output delay from the buffer's table at the total load and leaves
that resistance out, so the block's arrival grows faster with the load than the model's, and the stage's scaling
by the derate (5%) did not make up for it.

At e510ac4 the hand-off stage times the outputs of the block and of the writer's model again at 24 fF, and
scales each output table's change with the load by the ratio of the two growths at that port, clock, edge and
end. The ratio ran from 1.063 to 2.599 in the late model at SS and up to 4.605 at FF, on `ring_out_data[322]`
in both. The stage at e510ac4 was run on run 25's release database in a separate folder (the netlist,
constraint views and abstract came out byte for byte the same) and its models were read back at 2 and 16 fF,
neither of which the stage fits:

======================== =================== ===================
load and models          SS, worst (ps)      FF, worst (ps)
======================== =================== ===================
2 fF, release 1.0.1's    +1.0 / -1.1         +1.3 / -1.4
2 fF, e510ac4            +0.4 / -0.4         +0.2 / -0.3
16 fF, release 1.0.1's   +7.0 / -6.5         +8.7 / -7.8
16 fF, e510ac4           +0.8 / -0.7         +0.6 / -0.7
======================== =================== ===================

Each figure is the model's most optimistic and most pessimistic error against the block over every timed
output and both ends, a positive error being optimistic for the parent (a later earliest or an earlier latest
arrival).
At 4 fF the models stayed within 0.1 ps of the block, and the writer's comparison without derates passed as
before.
Loads above 24 fF were not compared.

Release 1.1
-----------

The ECO followed release 1.0's own checks in the same invocation and matched run 24 line for line::

    patch: 167 cells created, 4 of them flops, 25 register inputs moved
    patch: 130 gates of the old cones removed
    patch: 167 cells placed, no existing cell moved
    route_local: nets rerouted: 2: _03633_ net9458
    route_local: router violations: 0
    eco: slow setup WNS 3.4 ps, hold WNS 26.6 ps
    eco: fast setup WNS 264.2 ps, hold WNS 3.3 ps
    prove: 9935 of 9935 endpoints equal

The three window routes and the reroute of the two nets next to each other (692 s) ended with no router
violation. The hand-off views, written by the stage of 59adc77, were read back with every view read. The
ECO's sign-off then ended::

    SIGNOFF OPEN snoop_filter_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  equiv        4 of 6 items passed, 478 s
            error registers: 8 of 7844 registers' next states are undecided: u_lookup0.g_channel[1].g_way[1].parity_q, ...
            error macros: 8 of 1112 macro inputs are undecided: u_lookup1.u_sram3.u_macro/wd_in[63], ...

The equivalence check of signoff 1.6d, run again on a new machine, left the same 16 points undecided as in run
24, and the row stays in signoff/pending as a fault of the check. Every other check passed, with the frozen
figures of run 24: 167 cells added, 130 removed, 73 resized, none moved, 612 nets rerouted. The own checks on the
ECO's database passed::

    SCAN PASS 16 chains, 9280 bits compared
    XCHECK PASS
    placed instances 60953 (fill excluded), planned about 61000 for 6_final.odb
    SLVT cells 5246 of 55442 standard cells, 9.5%
    u_lookup0 ... 511.2
    u_lookup1 ... 598.0
    check_floorplan: all targets met

`make signoff` ended after 5 h 27 min. The ECO's release run in the same clone on the same database failed on
the same item, since the release bars allow nothing open::

    SIGNOFF FAIL snoop_filter_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The release run of release 1.0's configuration on run 25's database ended SIGNOFF PASS with 30 checks passed.

======================== ======== ======== ======== ======== ========= ===========
                         SS setup SS hold  FF setup FF hold  shift SS  IR drop
======================== ======== ======== ======== ======== ========= ===========
release 1.0 (run 25)     +30.8    +27.0    +309.8   +0.9     +369.4    0.92%
release 1.1 (run 25)     +3.4     +26.6    +310.6   +3.3     +367.0    0.92%
======================== ======== ======== ======== ======== ========= ===========

The hand-off stage at e510ac4 was also run on the ECO's database in a separate folder. Its models were within
0.1 ps of the block at 4 fF, 0.4 ps at 2 fF and 0.8 ps at 16 fF at SS and FF, and the rest of its read-back
passed. The picture is the ECO's routed block (runs/25_eco_layout.png, flow/layout_image.py).

.. image:: 25_eco_layout.png
