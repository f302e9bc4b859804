Runs
====

Every run starts from the integrated RTL and goes through ``make place``, and the later ones through
``make route`` and ``make final``. Up to placement, timing is read on the placed database in func mode, with
placement parasitics, ideal clocks, 5% OCV and the clock uncertainty, in ps. Past the clock tree it is read
with propagated clocks, on the parasitics of the stage named in the record. WNS and TNS are setup at SS and
hold is the worst of both corners. Overflow is the total of a trial global route on M2 to M7 with two
congestion iterations, or of the route stage's own global route where the run got that far. DRC is the
detailed router's count of violations. Area is the standard-cell and SRAM area after the last repair. The
pictures come from ``make placement-image`` and the trial overflow from ``make trial-route``.

=== =================================== =============== ====== ======== ====== ======== === ==========
run record                              stage reached   WNS    TNS      hold   overflow DRC area (um2)
=== =================================== =============== ====== ======== ====== ======== === ==========
1   `01_first_placement.rst`_           placed          -448.9 -145,368 16.3   n/a      n/a 19,384
2   `02_ring_regions.rst`_              detailed place  n/a    n/a      n/a    n/a      n/a n/a
3   `03_ring_columns.rst`_              placed          -2.1   -2.1     -2.7   n/a      n/a 19,544
4   `04_ring_buffers.rst`_              placed          -21.4  -98.8    3.6    44,809   n/a 19,126
5   `05_ring_north.rst`_                placed          -31.6  -138.9   4.5    8,362    n/a 18,798
6   `06_centre_column.rst`_             placed          40.3   0        5.1    800      n/a 18,763
7   `07_route.rst`_                     global route    -38.6  -340.8   -63.7  0        n/a 19,559
8   `08_tree_and_chains.rst`_           detailed route  +2.4   0        n/a    0        n/a n/a
9   `09_first_pass.rst`_                GDS, sign-off   -494.5 -208,519 -124.0 0        0   19,322
10  `10_scan_enable_and_gates.rst`_     global route    +0.0   0        n/a    1,003    n/a n/a
11  `11_second_pass.rst`_               GDS, sign-off   -148.6 -39,210  -1.6   0        0   19,536
12  `12_calibration.rst`_               none (run 11)   n/a    n/a      n/a    n/a      n/a n/a
13  `13_repair_on_routed_block.rst`_    repair, stopped n/a    n/a      n/a    n/a      n/a n/a
14  `14_third_pass.rst`_                detailed route  -274.1 -992     -31.2  0        n/a n/a
15  `15_every_fix_to_global_route.rst`_ global route    +24.7  0        +13.5  0        n/a n/a
16  `16_fourth_pass.rst`_               GDS, sign-off   -1.2   -1.2     +0.9   0        0   19,747
17  `17_gate_balance.rst`_              global route    +36.4  0        +9.9   0        n/a n/a
18  none                                global route    n/a    n/a      n/a    n/a      n/a n/a
19  `19_fifth_pass.rst`_                GDS, sign-off   +30.8  0        +0.9   0        0   19,756
20  `20_single_invocation.rst`_         GDS, sign-off   +30.8  0        +0.9   0        0   19,756
21  `21_corrected_views.rst`_           hand-off views  +30.8  0        +0.9   0        0   19,756
22  `22_eco_trial.rst`_                 ECO, sign-off   +3.4   0        +3.3   0        1   n/a
23  `23_fresh_clone.rst`_               GDS, sign-off   +30.8  0        +0.9   0        0   19,756
24  `24_eco_through_make.rst`_          ECO, sign-off   +3.4   0        +3.3   0        0   n/a
25  `25_fresh_clone_both_releases.rst`_ ECO, sign-off   +3.4   0        +3.3   0        0   19,761
26  `26_eco_proof_cases.rst`_           none (run 25)   n/a    n/a      n/a    n/a      n/a n/a
27  `27_fresh_clone_ee45035.rst`_       ECO, sign-off   +3.4   0        +3.3   0        0   n/a
28  `28_grade_first_global_route.rst`_  global route    -67.5  n/a      +12.8  0        n/a n/a
29  `29_grade_leaves_on_trunk.rst`_     route, stopped  n/a    n/a      n/a    n/a      n/a n/a
30  `30_grade_leaf_buffers.rst`_        DR, killed      -29.8  n/a      +23.3  0        n/a n/a
31  `31_grade_group_fix.rst`_           global route    -13.6  n/a      +18.5  0        n/a n/a
32  `32_grade_tap_buffers.rst`_         tree            +13.0  n/a      +15.6  n/a      n/a n/a
33  `33_grade_routed.rst`_              GDS, sign-off   +6.4   0        +8.0   0        0   20,080
34  `34_grade_ungated_tree.rst`_        route, stopped  +15.5  n/a      +13.2  1        n/a n/a
35  `35_grade_second_repair.rst`_       repair, stopped n/a    n/a      n/a    n/a      n/a n/a
36  `36_scan_enable_constraints.rst`_   route, stopped  -93.7  -40,706  n/a    n/a      n/a n/a
37  `37_release_1_3_layout.rst`_        route, stopped  -5.8   n/a      n/a    65       n/a n/a
38  `38_ring_outputs.rst`_              route, stopped  -46.0  n/a      -145.2 0        n/a n/a
39  `39_port_register_groups.rst`_      tree, stopped   -42.8  n/a      n/a    n/a      n/a n/a
40  `40_tree_stage.rst`_                DR, ECO failed  -1.4   n/a      +15.0  0        0   n/a
41  `41_local_repair.rst`_              GDS, sign-off   +20.3  0        +5.6   0        0   19,634
42  `42_fresh_clone_release_1_3.rst`_   GDS, sign-off   +20.3  0        +5.6   0        0   19,634
=== =================================== =============== ====== ======== ====== ======== === ==========

.. _01_first_placement.rst: 01_first_placement.rst
.. _02_ring_regions.rst: 02_ring_regions.rst
.. _03_ring_columns.rst: 03_ring_columns.rst
.. _04_ring_buffers.rst: 04_ring_buffers.rst
.. _05_ring_north.rst: 05_ring_north.rst
.. _06_centre_column.rst: 06_centre_column.rst
.. _07_route.rst: 07_route.rst
.. _08_tree_and_chains.rst: 08_tree_and_chains.rst
.. _09_first_pass.rst: 09_first_pass.rst
.. _10_scan_enable_and_gates.rst: 10_scan_enable_and_gates.rst
.. _11_second_pass.rst: 11_second_pass.rst
.. _12_calibration.rst: 12_calibration.rst
.. _13_repair_on_routed_block.rst: 13_repair_on_routed_block.rst
.. _14_third_pass.rst: 14_third_pass.rst
.. _15_every_fix_to_global_route.rst: 15_every_fix_to_global_route.rst
.. _16_fourth_pass.rst: 16_fourth_pass.rst
.. _17_gate_balance.rst: 17_gate_balance.rst
.. _19_fifth_pass.rst: 19_fifth_pass.rst
.. _20_single_invocation.rst: 20_single_invocation.rst
.. _21_corrected_views.rst: 21_corrected_views.rst
.. _22_eco_trial.rst: 22_eco_trial.rst
.. _23_fresh_clone.rst: 23_fresh_clone.rst
.. _24_eco_through_make.rst: 24_eco_through_make.rst
.. _25_fresh_clone_both_releases.rst: 25_fresh_clone_both_releases.rst
.. _26_eco_proof_cases.rst: 26_eco_proof_cases.rst
.. _27_fresh_clone_ee45035.rst: 27_fresh_clone_ee45035.rst
.. _28_grade_first_global_route.rst: 28_grade_first_global_route.rst
.. _29_grade_leaves_on_trunk.rst: 29_grade_leaves_on_trunk.rst
.. _30_grade_leaf_buffers.rst: 30_grade_leaf_buffers.rst
.. _31_grade_group_fix.rst: 31_grade_group_fix.rst
.. _32_grade_tap_buffers.rst: 32_grade_tap_buffers.rst
.. _33_grade_routed.rst: 33_grade_routed.rst
.. _34_grade_ungated_tree.rst: 34_grade_ungated_tree.rst
.. _35_grade_second_repair.rst: 35_grade_second_repair.rst
.. _36_scan_enable_constraints.rst: 36_scan_enable_constraints.rst
.. _37_release_1_3_layout.rst: 37_release_1_3_layout.rst
.. _38_ring_outputs.rst: 38_ring_outputs.rst
.. _39_port_register_groups.rst: 39_port_register_groups.rst
.. _40_tree_stage.rst: 40_tree_stage.rst
.. _41_local_repair.rst: 41_local_repair.rst
.. _42_fresh_clone_release_1_3.rst: 42_fresh_clone_release_1_3.rst
.. _11_handoff_readback.rst: 11_handoff_readback.rst
.. _16_handoff_readback.rst: 16_handoff_readback.rst
.. _19_handoff_readback.rst: 19_handoff_readback.rst
.. _20_handoff_readback.rst: 20_handoff_readback.rst

Run 8 was stopped in its first detailed-route iteration, so its WNS is the tree stage's, on placement
parasitics. Run 9's WNS, TNS and hold are read on its extracted routed block, at SS for setup and at FF for
hold, and its DRC count is the detailed router's. Run 10 was stopped in global routing: its WNS is the tree stage's,
and its overflow is the global router's after 25 of its 30 extra iterations. Run 11's figures are the
sign-off runs' at 9111b06 and ff86d87, on the routed block without the repair stage. Run 12 built nothing:
it timed run 11's block on its stored global route and after extraction, to set the repair margins. Run 13
was the repair stage on a copy of run 11's routed block, stopped by the detailed router. Run 14's figures are
its stored global route's, at SS: it was stopped in its second detailed-route iteration. Run 16's figures are those of its sign-off run at d538930, with hold the worst of both corners. Runs 15 and 17 were stopped after global routing, and their figures are those of their stored global routes, with hold the worst of both corners. Run 17 tried one change to the tree stage on run 16's placed block, on three threads. Run 18 was stopped in global routing when its machine was replaced. Run 19's figures are those of its second sign-off step, at 1722477, with hold the worst of both corners. Run 20 is one `make signoff` from a fresh clone at 03ccac2, and its sign-off figures equal run 19's. Run 21 built nothing of the flow: it wrote and read back the hand-off views of run 20's database with the hand-off stage of 214d509, and its figures are run 20's. Run 22 is the first trial of release 1.1's ECO on run 20's database, by hand in working copies; its figures are its sign-off run's, with DRC the routing check's count. Run 26 built nothing: it ran the ECO stage's own proof on three altered inputs made from run 25's databases. Run 28 is the first run of the 900 MHz grade (`mesh_clk` at 1.111 ns), stopped after the route stage's repair on the stored global route as planned; its figures are that stage's second round, with hold the worst of both corners. Run 29 stopped with an error in the route stage's global route (overflow after the slew repair), before any timing figure of that stage. Run 30's figures are its stored route's second round: its detailed route was killed for want of memory. Run 31 was stopped after the route stage as planned, and its figures are that stage's second round. Run 32 was stopped after the tree stage, and its figures are that stage's repair on placement parasitics. Run 27 is one `make signoff` in a fresh clone at ee45035, through both releases, with run 25's figures; its row gives the ECO's. Run 42 is one `make signoff` in a fresh clone of release 1.3's sources (9e15d8b, moved to 9db0aba before its sign-off step), which repeated run 41's figures. The hand-off views
of runs 11, 16, 19 and 20 were read back once by the tools that take them (`11_handoff_readback.rst`_, `16_handoff_readback.rst`_,
`19_handoff_readback.rst`_, `20_handoff_readback.rst`_).

CI flow
-------

CI runs the flow only through global placement, on a variant of its own (``ci``) with eight threads and
without the timing- and routability-driven passes of the placer, since its checks read constraints,
macros and supplies rather than slack. Legal placement, the supply grid under placed cells and every stage
after global placement are judged by the full flow and by sign-off. The grid check reads the floorplan
database instead, because cells stand off their rails until legalization, and it failed on the globally
placed database with ``PSM-0069 Check connectivity failed on VDD``. The macro check of ``ci_checks.tcl``
and the blockage check of the floorplan script fail on the bad floorplan case (``make
check-floorplan-bad``) as ``FAIL macro u_lookup1.u_sram0.u_macro leaves the core`` and ``stands in the
placement blockage``.

``make -k ci`` from a fresh clone with an empty build folder took 17 min 10 s, with a route run on four
threads beside it. Every part passed.

From a fresh clone of df6df16 with an empty HOME, ``.ci/run`` (``make ci``) passed in 14 min 36 s with
nothing else running on the machine.

From a fresh clone of 13fbf47 with an empty HOME, it passed in 12 min 56 s, with the hand-off read-back of
run 42 running beside it on about two cores.

=============================================== ==========
step                                            time
=============================================== ==========
function, coverage and mutants                  4:12
synthesis                                       4:23
floorplan                                       2:38
global placement                                2:04
flow checks in both modes and the grid check    1:33
early sign-off                                  1:51
floorplan check                                 0:25
total                                           17:10
=============================================== ==========

