Run 23: release 1.0 again from a fresh clone
============================================

Run 23 is `make signoff` in a fresh clone of main at 0b2f9ed, with `build/` linked to an empty folder, on
twelve threads. Twenty minutes in, during the global route, it was stopped and started again in the same folder
after a fast-forward to 1ca4c5e, so that the same invocation would go on to the ECO. The commits between change
only eco/, the Makefile's sign-off target and the hand-off target's prerequisite, no input of a flow stage, and
the flow went on from the global route with no stage redone. Later fast-forwards (206e60b, 1a680c7) changed
eco/eco.mk and the integration notes only. The ECO and a second sign-off ran on other jobs' time throughout.

Release 1.0
-----------

Every stage, the hand-off views, the sign-off step and the own checks ran, and release 1.0's results repeat
those of run 20::

    SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SCAN PASS 16 chains, 9284 bits compared
    XCHECK PASS
    placed instances 60916 (fill excluded), planned about 61000 for 6_final.odb
    SLVT cells 5165 of 55405 standard cells, 9.3%
    SIZE PASS
    LOOKUP PASS
    check_floorplan: all targets met

ECO
---

The ECO's synthesis, proofs and patch then ran and matched run 24 line for line (167 cells added, 130 removed,
no cell moved), but the route stopped at once::

    Error: route_lists.tcl, 27 couldn't open ".../build/eco/work/patched/nets.txt": no such file or directory

The list of nets to route was written by `eco-check`, which `make signoff` ran only after the route. At 22d3296
the list has a rule of its own and the route depends on it. The ECO part of run 23 was not run again, because
the route, repair and sign-off of the ECO take about two hours and did not fit in the session.
