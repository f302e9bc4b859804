Run 22: the corrected-error interrupt mask as an ECO, first trial
=================================================================

Run 22 applied release 1.1's change to a copy of release 1.0's final database (run 20's) by the scripts now in
eco/, step by step by hand in working copies of 2f63e41, and ran the ECO's sign-off configuration of 2f63e41 on
the result. The scripts were committed unchanged at 5bddf4d, with eco/route_lists.tcl added there, which
writes the three window lists that the trial used, line for line. The steps
were those of eco/eco.mk (`eco-synth`, `eco-patch`, `eco-check`, `eco-route`, `eco-final`), but eco/eco.mk itself
has not been run as one make invocation, and `make signoff` does not apply the ECO yet. Times are in ps.

Patch
-----

The patched RTL was synthesized with the flow's settings, and a proof against release 1.0's synthesis found 4 new
registers and 25 changed ones (the plan, Corrected-error interrupt mask). Their cones as copied hold 436 cells;
after the cuts at nets proved equal, 167 were added (163 gates, 4 scan flip-flops) and 130 gates of the old cones
removed. The patched database's logic, scan held off, was proved equal to the patched synthesis at all 9,935
compare points, and the scan shift of all 16 chains passed (9,280 bits). The 212 existing nets whose pins changed
and the 167 new nets were listed for the route.

Route
-----

The new cells sit in three groups, and no changed net runs between them, so each group was routed in a window of
its own (eco/route_lists.tcl, eco/route_local.tcl). No logic cell of release 1.0 moved, and no net of the 0.9 ps
hold path at FF was rerouted. The register block's window had to keep the path's cells clear at 1 um rather than
5, because `eco_78192` was placed 1.5 um from `clkdelay_u_regs_u_mesh_u_entry_data_gate_u_icg_0`.

========== ================= ============= ====== ===========
window     router violations nets rerouted time   peak memory
========== ================= ============= ====== ===========
regs       0 (354 at first)  228           21 min 5.5 GB
u_update1  0 (798 at first)  139           42 min 11.5 GB
u_update0  0 (788 at first)  114           35 min 9.2 GB
========== ================= ============= ====== ===========

Repair
------

Release 1.0's repair stage stopped on the ECO's block with `key "R" not known in dictionary`, when it looked for a
faster twin of a clock buffer that is already SLVT. The ECO runs a copy of the stage with eco/repair.patch, which
passes such a buffer over; flow/eco.tcl stays release 1.0's. Extracted, in func:

================= ========= ======= ========= =======
                  SS setup  SS hold FF setup  FF hold
================= ========= ======= ========= =======
before the repair -68.4     26.6    264.2     0.8
after the repair  +3.4      26.6    258.8     3.3
================= ========= ======= ========= =======

The -68.4 ps path runs from `u_update1.op_u[0]` to `pointer[1]`: the patch added loads to nets on it (`_07810_`
from 4 to 5 pins and from 17 to 51 um of wire, `_29913_` from 3 to 8 pins). The repair moved 66 cells to SLVT and
7 clock buffers to other twins, and leaves 3.4 ps at SS, under its own 5 ps margin.

Sign-off
--------

`signoff run signoff/snoop_filter_eco.toml -j 4` on the result::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  frozen       4 of 5 items passed
            fail placement: 130 changes: _73023_ (removed), _73026_ (removed), _73027_ (removed), _73029_ (removed), _73030_ (removed) and 125 more
    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _03633_ and net9458 at 86.728 87.381 um

Lock, placement, size, grid, structure, design, LVS, parasitics, electrical, corners, macros, power, crossings,
IR, exceptions, constrained, SDC, coverage and rtl passed as well. The 130 changes of the frozen check are the
removed gates, which are now listed under `[frozen]` with their reason; run again with `--only frozen`, the check
passed with cells_added 167, cells_removed 130, cells_resized 73, cells_moved 0 and nets_rerouted 611. The
routing miss is a corner spacing on M2 between `_03633_`, which the u_update0 window moved off a new cell, and
`net9458`, which it held; the router reported no violation there. DRC, equivalence, mutants, faults, goals and
record had not ended when this record was written, and the whole run has not been repeated with the except list.

Open
----

- The corner spacing on M2 at (86.7, 87.4) um, listed in signoff/pending; the next step is a reroute of
  `_03633_` in a small window.
- Setup at SS is met by 3.4 ps on new loads of `u_update1`, which buffering of the new taps would relieve.
- The ECO's own checks (scan shift with the new chain lengths, four-state reset, size, lookup read, floorplan)
  were run on the patched database only for the scan shift, not on the routed result.
- eco/eco.mk has not run from end to end, the hand-off views of the ECO were not built, and `make signoff` does
  not apply it.
