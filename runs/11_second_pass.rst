Second pass to a routed block
=============================

Run 11 took the RTL of 9acb1e4 from synthesis to GDS and sign-off. Against run 9 it carries the entry read
registered beside the bank's rows, the transaction table's register arrays written as packed arrays (so that
synthesis keeps their names), `scan_en` and `scan_in` left free in the flow's constraints, the clock gates
clustered within 30 um, and repair on global-route parasitics. It was built stage by stage in a checkout of
9acb1e4 up to the routed block. The repair stage, final report, GDS, hand-off views and the sign-off run then
came from one `make signoff` in a fresh checkout of 9111b06, which reused the routed block because the inputs
of every earlier stage were unchanged.

======================== ================================
synthesized cells        46,242
hold cells after tree    1,284 (518 beside the ring inputs)
setup after tree repair  +0.8 ps (placement parasitics)
global route overflow    0 after extra iterations (940,979 um)
detailed route           0 violations after 9 iterations, 2 h 51 min on 12 threads, 28.1 GB
======================== ================================

Global route and its repair
---------------------------

Global routing needed its extra iterations to remove a small overflow (89 tracks in 86 gcells after five, in
the south of the centre column) and ended without overflow. The repair on global-route parasitics then found
what placement parasitics had hidden::

    [INFO RSZ-0034] Found 168 slew violations.
    [INFO RSZ-0094] Found 1408 endpoints with setup violations.
        0* | ... | -443.299 | ... | 1408 | u_lookup0.u_sram1.u_macro/wd_in[33]
    final | ... |    0.039 | ... |    0 | u_lookup1.u_sram0.u_macro/addr_in[2]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

It inserted 331 buffers for slew, resized 538 cells and inserted 264 buffers for setup, and left one hold
endpoint at -1.9 ps against its 10 ps margin. The incremental routes of this repair ran without the GRT-0228
stop of run 7.

Detailed routing
----------------

The first iteration took 33 minutes, against 55 minutes on eight threads in run 8, and the router then
converged::

    [INFO DRT-0199]   Number of violations = 31599.
    [INFO DRT-0199]   Number of violations = 7561.
    [INFO DRT-0199]   Number of violations = 6342.
    [INFO DRT-0199]   Number of violations = 403.
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

Timing on extraction
--------------------

The routed block, extracted in a session of its own and timed with the flow's constraints (the functional
ones with the scan controls free)::

    extract: 5_4_eco_before slow setup WNS -148.6 TNS -40239.5, hold WNS 10.0 TNS 0.0 (ps)
    extract: 5_4_eco_before fast setup WNS 168.5 TNS 0.0, hold WNS -3.2 TNS -7.2 (ps)

The entry read path of run 9 (-494.5 ps) is gone. The worst setup path is now the line match of the head of
the request queue against the recall entries, into the clock gate of a recall entry's line register. The
queue head's line bit drives six loads over one long wire, which extraction prices at 267 ps in the first
gate after it (an XOR2x2 that drives 1.2 fF)::

    u_ingress.req_head_line[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)          519.3
    place13463/Y (BUFx5_ASAP7_75t_L)            47.4 fF                  567.0
    _43055_/Y (XOR2x2_ASAP7_75t_R)                                       833.8
    u_txn_table.g_recall[9].u_line_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)   1586.1
    slack (VIOLATED)                                                    -148.6

Extraction also shows pins over the 320 ps slew limit, up to 700 ps, on nets that global-route parasitics
priced within it.

Repair on the routed block
--------------------------

The sign-off below was made with the routed block passed through (`ECO_REPAIR=0`, the default). The repair
stage was tried beside it on a copy of the routed block (`ECO_REPAIR=1`, folder `ecotry`). Unlike run 9's,
its incremental global route did not stop, and on its own estimates it repaired everything::

    eco: worst setup slack -148.6 ps
    [INFO RSZ-0034] Found 72 slew violations.
    [INFO RSZ-0094] Found 669 endpoints with setup violations.
    final | ... |    5.119 | ... |    0 | u_lookup0.u_sram3.u_macro/wd_in[75]
    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    eco: 377 instances new, moved or resized, wires of 725 nets removed

Its detailed route did not stay local. The first iteration went over the whole block, reached 4,750
violations at 60% after 30 minutes (beside the sign-off run, so on shared cores), and then stopped on a pin
of a net that the repair had not touched::

    [ERROR DRT-1231] Pin u_txn_table.g_entry\[5\].line_q\[3\]$_DFF_P_/SE does not have access point

The next attempt removes the wires of such nets too before the route. The repaired netlist's slack was
read on placement estimates for the changed nets, so it is not a sign-off figure.

Sign-off
--------

`make signoff` in the fresh checkout of 9111b06 took 60 minutes and ended::

    SIGNOFF FAIL snoop_filter (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

The rtl check itself passed. It failed only because the pending row from run 9 had nothing left under it,
and that row was removed. A second `make signoff`, in a fresh checkout of ff86d87, reused every stage through
the GDS, wrote the hand-off views again and took 39 minutes with the same figures::

    SIGNOFF OPEN snoop_filter (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record The comparison of the final netlist with the RTL proves every register, with
113 SRAM data inputs resting on random cycles, now that the transaction table's flip-flops keep their RTL
names. The lock check has nothing to compare in a checkout outside the project's folder, and runs in CI.

=============================== ==================== ====================
check                           run 9                run 11
=============================== ==================== ====================
setup, SS, func                 -494.5 ps, 1,866     -148.6 ps, 649
hold, FF                        -124.0 ps, 196       -1.6 ps, 1
hold, SS, shift                 -190.4 ps, 190       +23.6 ps
slew over the limit, SS         8,593 pins           181 pins
clock slew at TT                203 ps, 70 pins      135.6 ps, 46 pins
port register skew, SS          81.0 ps              77.0 ps
rtl, registers differing        2,039                0
power at the workload           50.9 mW              50.6 mW
IR drop                         0.73%                0.66%
placed instances (own check)    59,578               60,790
=============================== ==================== ====================

Everything else passed: design, bench, coverage, mutants, gate-level runs of both netlists (24 of 24),
equivalence, crossings, structure, size, placement, macros, grid, routing, DRC, LVS, power, IR drop,
parasitics, corners, the SDC checks, goals and the planted faults. The project's own checks on the final
database: scan shift simulation `SCAN PASS 16 chains, 9183 bits compared`, `XCHECK PASS`, the floorplan check
`all targets met`, and `SIZE FAIL` at 60,790 placed instances with SLVT at 7.3%.

Open after this run: the recall line match (an RTL or placement fix for the queue head's fan-out to the
twelve recall comparators), the slew misses and the one hold miss (the repair stage, once its detailed route
stays local), buffers on the scan ports after stitching, the late port register and the clock slew of the
row registers in `u_update1`.

.. image:: 11_second_pass.png

The routed block from its GDS (`make layout-image`).
