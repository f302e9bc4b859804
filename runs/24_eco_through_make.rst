Run 24: the ECO through make
============================

Run 24 ran release 1.1's ECO by eco/eco.mk on a copy of run 20's build folder, in a clone of main at 1ca4c5e,
then `make signoff-eco` at 1a680c7. Its results give the release 1.1 figures of the README. Times are in ps.

Faults found on the way
-----------------------

=========================================== ===================================================================
fault                                       fix
=========================================== ===================================================================
the ECO synthesis rule called itself         the patched copy is synthesized by flow/flow.mk alone (1ca4c5e)
through `make synth` (49 levels deep)
u_update1's window rerouted 139 nets, but    route_local.tcl writes the nets that it rerouted, and the copy takes
only the 101 listed were copied back         them all (1ca4c5e)
the extraction found no flow.sdc             copied with the routed database (206e60b)
the repair copy could not source             copied beside it (1a680c7)
net_names.tcl
the floorplan check lost each chain at a     hold cells (HB*) are followed like buffers (22d3296)
hold cell on the routed block
=========================================== ===================================================================

Route
-----

The three windows gave run 22's figures (0 router violations; 228, 139 and 114 nets rerouted). The two nets of
run 22's corner spacing (`_03633_` and `net9458`) were then routed again together in a window of 4,737 cells
in 12 minutes, with 0 router violations and no cell moved. The sign-off's routing check found no violation on
the result. The repair gave run 22's figures: 58 cells to SLVT in its first round, 7 clock buffers to other
twins, setup +3.4 at SS and hold +3.3 at FF.

Sign-off
--------

`signoff run signoff/snoop_filter_eco.toml -j 8 --record` with the routing row still in signoff/pending::

    SIGNOFF FAIL snoop_filter_eco (not signed off): 27 passed; failed: equiv, routing; not applicable: antenna, rebuilt, levels, faults, record
    ERROR equiv        4 of 6 items passed
            error registers: 8 of 7844 registers' next states are undecided: u_lookup0.g_channel[1].g_way[1].parity_q, ...
            error macros: 8 of 1112 macro inputs are undecided: u_lookup1.u_sram3.u_macro/wd_in[63], ...
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row snoop_filter_eco:routing: remove the row

The routing row is gone from signoff/pending. The undecided points lie in ECC parity and syndrome trees that
the ECO did not change. The patched RTL's synthesis mapped those trees in another order than release 1.0's, and
the check's solver (`&sat -C 50000`) does not decide such XOR trees. `signoff run --only equiv` with patience
10 in place of 3 left the same 16 points undecided. The ECO stage's own proof of the patched database against
the patched synthesis (`make eco-check`) decided all 9,935 endpoints, and the sign-off's rtl check passed, so
the item stands in signoff/pending as a fault of the check. Slack, frozen, goals, DRC, LVS, bench, gatesim,
mutants and the rest passed. The frozen figures are cells added 167, removed 130, resized 73, moved 0, and
612 nets rerouted.

======================== ======== ======== ======== ========
                         SS setup SS hold  FF setup FF hold
======================== ======== ======== ======== ========
release 1.0 (run 20)     +30.8    +27.0    +309.8   +0.9
release 1.1 (run 24)     +3.4     +26.6    +310.6   +3.3
======================== ======== ======== ======== ========

Setup in shift at SS is +367.0. The own checks on the ECO's database passed: scan shift of all 16 chains
(9,280 bits, chains 7 and 15 at 510 and 199), four-state reset on the patched RTL, size (60,953 placed
instances, SLVT 9.5%), lookup read, and the floorplan check once it followed hold cells. The ECO's hand-off
views were built by the hand-off stage and read back: every view read, every model figure within 0.1 of the
block's at both corners, and each constraint view equal to the project's constraints (func SS +3.4/+26.6,
FF +310.6/+3.3, shift SS +367.0).

Not done
--------

The release run (`--release`) of the ECO's configuration was not made, since equiv is open, and `make signoff`
has not applied the ECO from end to end (run 23).
