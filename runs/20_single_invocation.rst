One invocation
==============

Run 20 is one `make signoff` in a fresh clone of main at 03ccac2, with `build/` linked to an empty folder and
signoff/pending empty, on twelve threads. It ran every stage, the hand-off views, the sign-off step and the own
checks in 2 h 57 min (18:20 to 21:17 UTC), and ended SIGNOFF PASS with every own check passing. Nothing else
ran on the machine during the detailed route.

.. image:: 20_single_invocation.png
   :width: 600

The routed block (`make layout-image`), the same picture as run 19's.

Flow
----

============================= ============================== =============================
stage                         figure                         time
============================= ============================== =============================
synthesis                     47,725 cells                   2.2 min
floorplan and placement       no overflow in global route    8 min
clock tree                    as run 19                      14 min
global route and repair       0 overflow                     28 min
detailed route                0 violations after 9           1 h 35 min, 28.4 GB peak
                              iterations
repair on the routed block    3 cells to SLVT, 20 clock      4 min, with two extractions
                              buffers swapped
final report, GDS, views      setup +30.8 ps, hold +0.9 ps   4 min
sign-off step, own checks     SIGNOFF PASS, 29 checks        22 min
============================= ============================== =============================

The logs of placement, the clock tree, the global route and the detailed route are those of run 19 apart from
run times, the violation count of every detailed-route iteration included. The tree stage of fa49d1a names the
delay chain nets ahead of the clock gates apart from their buffers (`clkdelaynet_*`), so the repair stage found
no net to rename::

    post_global_route: stored route setup -12.0 ps, hold 9.9 ps, 0 slew misses, 0 capacitance misses
    post_global_route: second round setup 36.4 ps, hold 9.9 ps, 0 slew misses, 0 capacitance misses
    eco: 0 nets renamed apart from their instances
    eco: round 1, 1 endpoints under 5 ps, 3 cells to SLVT, worst setup 30.8 ps
    eco: 95 port registers of mesh_clk more than 55 ps from the mean, 1030.5 ps over in all
    eco: 12 clock buffers moved for the port registers, 2 left outside
    eco: clock buffer clkbuf_0_u_arbiter.op_l_clk to BUFx12_ASAP7_75t_SL for hold at u_arbiter.op_l[39]$_SDFF_PP0_/SI, -0.9 ps to 0.9 ps
    eco: 8 clock buffers moved to another threshold voltage
    eco: slow setup WNS 30.8 ps, hold WNS 27.0 ps
    eco: fast setup WNS 264.2 ps, hold WNS 0.9 ps

Sign-off
--------

::

    SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SCAN PASS 16 chains, 9284 bits compared
    XCHECK PASS
    placed instances 60916 (fill excluded), planned about 61000 for 6_final.odb
    SLVT cells 5165 of 55405 standard cells, 9.3%
    SIZE PASS
    LOOKUP PASS
    check_floorplan: all targets met

The record check wrote runs/signoff.csv, which came out equal to the file written by run 19's sign-off. Every
figure and item text of the sign-off report equals run 19's second sign-off, apart from run times and folder
names. The report's inputs differ only in the hashes of the database and GDS, whose net names differ.

================================ ================================= =================================
figure                           run 19 (two invocations, 1722477) run 20 (one invocation, 03ccac2)
================================ ================================= =================================
setup at SS, func                +30.8 ps                          +30.8 ps
hold at FF                       +0.9 ps                           +0.9 ps
clock slew at TT                 28.3 ps                           28.3 ps
port registers from the mean     53.3 ps (`mesh_clk`, SS)          53.3 ps
IR drop, VSS                     0.92%                             0.92%
power                            51.92 mW                          51.92 mW
placed instances, SLVT           60,916, 9.3%                      60,916, 9.3%
lookup read slack, bank 0        +510.2 ps                         +510.2 ps
================================ ================================= =================================

After the sign-off step, `make handoff-readback` and the release run (`signoff run signoff/snoop_filter.toml
--release`) were run in the same clone on this database (runs/20_handoff_readback.rst).

Not checked
-----------

The DRC deck ran on 79 of the die's 392 windows, as in every sign-off run, and the 51,332 markers in the 17 rules
that stock blocks also break were not judged. Hold at FF is met by 0.9 ps on one scan link, as in run 19.
