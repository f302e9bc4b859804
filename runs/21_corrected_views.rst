Run 21: corrected timing models and stand-alone constraints
===========================================================

Run 21 rebuilt the hand-off views of run 20's signed-off database with the new hand-off stage, and read them
back. It ran `make handoff` and `make handoff-readback` in a clone of main whose `build/` was linked to run 20's
build folder, so that no stage of the flow ran again (every stage's input checksum was unchanged), first at
214d509 and then at e47c03c, after the fix described under Read-back. Release 1.0.1's views are those of
e47c03c, and the figures below are those of that clone unless a paragraph names another session. Times are in
ps.

Cause
-----

Run 20's read-back showed that `write_timing_model` writes the block's nominal timing, without the derates of
its constraints, and one table per output arc. Release 1.0's models were therefore optimistic at every input
(up to 43.8 ps of setup and 37.5 ps of hold at SS) and at every output's earliest arrival (up to 21.1 ps), and
the integration notes asked the parent to add these as margins. Release 1.0's constraint files also sourced a
procedure file of the sign-off installation to find the register that the port budgets count from.

Fix
---

The hand-off stage (flow/flow.mk, `handoff`) now, for each corner in a session of its own:

- reads the block as the sign-off reads it (Liberty, database, the func constraints without the input driver,
  parasitics) and times every port that the block times, for each clock and edge, with the block's derates
  (flow/handoff.tcl, flow/port_timing.tcl);
- writes the writer's model with the constraints' 4 fF taken off the outputs, because its tables are indexed by
  the parent's load;
- times that model alone in a top of its own under the same constraints, with no derate on the model cell
  (flow/handoff_model.tcl);
- moves each arc's tables by the difference at its port, clock and edge, into a late and an early model, and
  scales each output table's change with the load away from 4 fF by the late or early derate
  (flow/handoff_correct.tcl), which prints what it changed and lists every table in
  `handoff_corrections_<corner>.txt` beside the database;
- writes each mode's constraints with the registers that the sign-off's procedure finds written out, from copies
  of the kit's three clock gate libraries whose clock arcs drop their `when` condition (flow/handoff_sdc.tcl).

::

    handoff: slow late model, 1650 tables of hold_rising moved by +13.4 (hwrite) to +39.5 (srsp_flit[30]) ps
    handoff: slow late model, 1676 tables of setup_rising moved by +19.6 (hwdata[3]) to +351.2 (slice_id[1]) ps
    handoff: slow late model, 1596 tables of rising_edge moved by +15.2 (hrdata[20]) to +35.5 (ring_out_data[265]) ps
    handoff: slow early model, 1596 tables of rising_edge moved by -51.1 (ring_out_data[421]) to -26.6 (hresp) ps
    handoff: fast late model, 1650 tables of hold_rising moved by +7.8 (hwrite) to +21.3 (srsp_flit[30]) ps
    handoff: fast late model, 1676 tables of setup_rising moved by +10.6 (hwdata[3]) to +215.7 (slice_id[3]) ps
    handoff: fast late model, 1596 tables of rising_edge moved by +8.3 (hrdata[6]) to +21.4 (ring_out_data[265]) ps
    handoff: fast early model, 1596 tables of rising_edge moved by -28.6 (ring_out_data[421]) to -13.2 (hrdata[17]) ps
    handoff: func slow, mesh_clk budgets from u_egress.g_snp_entry[1].entry_q[77]$_DFF_P_/CLK
    handoff: func fast, mesh_clk budgets from u_txn_table.g_recall[3].line_q[38]$_DFF_P_/CLK

The setup checks of `mesh_rst_n` and `slice_id` move by about the clock insertion delay (up to 351.2 ps),
because the writer counts the capture clock's latency into a bound that the block's constraints set with
`-ignore_clock_latency`. The registers named for each mode and corner are those of the sign-off's own
constraints as read at SS and FF in run 20 (`effective.sdc` of its timing check).

Three things went wrong on the way, in trial sessions on the same database before this run:

- The first trial timed the block inside the flow's own session (ORFS `load_design`). Its output arrivals came
  out 9 to 12 ps earlier than in a session that reads the block as the sign-off does (`srsp_credit` at SS:
  546.8 against 534.6 latest), as if the constraints' 4 fF were not seen there. Release 1.0's models were
  written in that session too. The cause inside the flow's load was not found; the stage now reads the block
  itself.
- Written from a session that does see the 4 fF, the writer's output tables came out about 11 ps late, because
  it adds its own load index to the constraints' load. The stage now takes the load off before writing.
- With the kit's Liberty, the shift constraints at SS counted from `u_arbiter.issue_start[6]` and
  `u_regs.u_fabric.inject_fields_q[6]` instead of the sign-off's registers, because OpenSTA gives the kit's
  clock gates no edge while `scan_en` holds SE at 1. The copies without the condition give the sign-off's
  registers in both modes at both corners.

Read-back
---------

`make handoff-readback` timed the block on the database and the late and early models, read with
`read_liberty -max` and `-min` and no derate on the model cell, under the block's func constraints at every
timed port (798 outputs and 832 inputs, 7 of them without a hold check), with the inputs' delays at 0. Each
figure is the model's less the block's, signed so that a positive error is optimistic for the parent. The
limits are 1 ps optimistic and 10 ps pessimistic::

    ports slow: models against the block, 0 figures optimistic by more than 1 ps, 0 pessimistic by more than 10 ps, 0 ports unmatched
    ports fast: models against the block, 0 figures optimistic by more than 1 ps, 0 pessimistic by more than 10 ps, 0 ports unmatched

================= ================ =================== =================== ===================
port group        figure           SS most optimistic  SS most pessimistic FF largest either way
================= ================ =================== =================== ===================
north in (220)    setup, hold      0.0                 -0.1                0.0
ring in (576)     setup, hold      0.1                 -0.1                0.1
ahb in (29)       setup, hold      0.0                 0.0                 0.0
async in (7)      setup            0.0                 0.0                 0.0
north out (187)   latest, earliest 0.1                 -0.1                0.1
ring out (576)    latest, earliest 0.1                 -0.1                0.1
ahb out (35)      latest, earliest 0.0                 0.0                 0.0
================= ================ =================== =================== ===================

The median of every group and figure is 0.0. At 214d509 the output tables were scaled about 4 fF alone, while
the timer adds the model pin's own capacitance to the load (8.6 fF on `cmp_flit[64]`), so outputs came out up
to 1.1 ps late at SS (`cmp_flit[64]`, still inside the limits); e47c03c scales them about the load that the
timer sees. At the named port of the case in the design review, the late
model gives `snp_flit[40]` a latest arrival of 503.6 ps at SS and the early model an earliest of 431.9 ps, as
the block does, where the writer's one table gave 479.4 ps to both.

The worst setup path from `mesh_rst_n` in the block ends at the input of the reset bypass gate, which
`scan_mode` holds, with 1,147.1 ps of slack at SS (1,160.1 at FF). No model can carry a check there, so the
comparison takes each input's checks at the registers of each clock, and the read-back prints such a path
where it finds one.

The nominal comparison stays: the writer's model against the block timed without derates, within 3 ps on the
input checks and the latest output arrival. The inputs agree to 0.0 ps and the latest arrivals to 2.3 ps at SS
(`ring_out_data[214]`). The asynchronous inputs (172.2 to 320.0 ps) and the earliest arrivals (up to 22.3 ps)
are shown and not judged, for the reasons above.

`make handoff-readback-bad BAD_MODELS=<release 1.0's folder>/snoop_filter_%.lib` put release 1.0's model of
each corner in place of both its late and its early model, and read them as above. The comparison failed at both
corners, as it must, with every figure of every port optimistic::

    ports slow: models against the block, north in setup slack: 220 ports, most optimistic 43.8 (srsp_flit[30]), most pessimistic 25.7 (req_flit[28]), median 33.0
    ports slow: models against the block, north in hold slack: 220 ports, most optimistic 37.5 (srsp_flit[30]), most pessimistic 20.0 (req_flit[11]), median 27.8
    ports slow: models against the block, ring out earliest arrival: 576 ports, most optimistic 50.8 (ring_out_data[421]), most pessimistic 37.8 (ring_out_data[10]), median 45.4
    ports slow: models against the block, 3253 figures optimistic by more than 1 ps, 0 pessimistic by more than 10 ps, 0 ports unmatched
    readback: the slow models differ from the block's derated analysis
    ports fast: models against the block, 3253 figures optimistic by more than 1 ps, 0 pessimistic by more than 10 ps, 0 ports unmatched
    readback: the fast models differ from the block's derated analysis

Read this way, without the parent's derates on the model cell, release 1.0's output arrivals are also late by
the block's own derate (15.4 to 35.5 ps at SS at the latest end).

Release run
-----------

`signoff run signoff/snoop_filter.toml --release -j 6 -D variant=base` in the same clone on run 20's database
ended as run 20's did (37 min 50 s, with other jobs on the machine)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Constraint views
----------------

Each view was read alone in OpenSTA on the hand-off netlist and SPEF, with the corner's Liberty, in a session
that sources nothing else, and the project's constraints in OpenROAD on the database with the same parasitics,
as the sign-off reads them. Worst slack and the named ports were equal in every mode and corner, and equal to
run 20's sign-off:

====== ====== ============ =========== =================
mode   corner worst setup  worst hold  sign-off, run 20
====== ====== ============ =========== =================
func   SS     30.8         27.0        30.8, 27.0
func   FF     309.8        0.9         309.8, 0.9
shift  SS     369.3        27.0        369.35, 27.0
shift  FF     682.7        0.9         682.7, 0.9
====== ====== ============ =========== =================

Not checked
-----------

The models were compared at the conditions of the correction (no input driver, 4 fF on each output). Their
output tables at other loads, scaled by the derates, were not compared with the block. The models' clock tree arcs
are the writer's nominal insertion delays and were not compared. The views were not read in a parent.
