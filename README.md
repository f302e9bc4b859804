# Martinique-SF snoop filter slice

The snoop filter slice tracks which private L2 caches of a 64-core server processor hold each line of one address-hashed sixty-fourth of memory, for the line's data and its allocation tags. It holds 4,096 directory entries (8 ways by 512 sets, two banks) in eight 256x128 SRAMs, serves one request per cycle from the mesh when requests alternate between the banks, sends snoops and completions within six cycles, and passes the 576-bit mesh data ring through two register stages. The block is `snoop_filter`, in SystemVerilog, implemented on ASAP7 at 850 MHz with OpenROAD-flow-scripts.

![floorplan](runs/20_floorplan.png)

Run 20's placed block (`make floorplan-image`): the ring columns at the west and east edges, the control logic in the north band, and the eight SRAMs in two banks along the south edge with the way channels between them. Registers are coloured by unit and other cells are grey. No wiring is drawn.

## Release 1.1 (not signed off)

Release 1.1 adds the corrected-error interrupt mask (`CTRL.CE_IRQ_MASK`) as an ECO on release 1.0's database, and it is **not signed off**. Its sign-off ends SIGNOFF OPEN with 28 checks passed and the equivalence check open, on a row of signoff/pending whose reason starts with 'tool:': the check's solver leaves 16 points undecided (8 parity and syndrome registers of `u_lookup0`, 8 SRAM write-data inputs of `u_lookup1`) at patience 3 and 10 with its conflict limit of 50,000, in XOR trees whose function the patch did not change. Its release run (`signoff run signoff/snoop_filter_eco.toml --release`) fails on that item alone, with 29 checks passed (run 25; not repeated in run 27). What stands in for the item is the ECO stage's own proof (`make eco-check`), which decides all 9,935 endpoints of the patched database equal to the patched synthesis, and which is seen to report a changed input of either kind of undecided tree, and release 1.0's database against the patched synthesis with exactly the ECO's change list (`make eco-check-bad`, run 26); and the sign-off's rtl check, which passes. A chip that needs SIGNOFF PASS on every check keeps release 1.0.2, whose function lacks the mask.

Release 1.1's views (GDS, abstract, late and early Liberty for SS and FF, netlist, SPEF, constraint views, pin order, scan chains) come from run 27: one `make signoff` in a fresh clone of ee45035 with `build/` linked to an empty folder, which rebuilt release 1.0, applied the ECO and wrote the views with the hand-off stage of ee45035 (its scripts are those of e510ac4). Read back, every view was read, the models agree with the block's derated analysis within 0.8 ps at 2, 4 and 16 fF at SS and FF, and each constraint view gives the project's figures on the database (runs/27_fresh_clone_ee45035.rst). Run 27 also tried the equivalence check again: the same 16 points were left undecided, and every other figure of release 1.1 repeated run 25's. The commits after ee45035 change the grade's files, `flow/post_cts.tcl` only inside a step that runs when the grade's `LEAF_LATE_PS` is set, `flow/eco.tcl` and `flow/flow.mk` only where the grade asks for a second repair (and in the retry's log name, which only a repair with new cells reads), and the read-back only in the constraints it takes for a variant; no run since run 27 has rebuilt releases 1.0 and 1.1 with them.

Figures that differ between the releases, from their sign-off steps unless the row names another check:

| target | limit | release 1.0 (1.0.2) | release 1.1 |
|---|---|---|---|
| mesh clock, setup at SS in func | 1.176 ns, WNS >= 0 | +30.8 ps, run 20 at 03ccac2, run 25 at 59adc77 and run 27 at ee45035 | +3.4 ps (`u_update1.op_u[0]` to `u_update1.pointer[1]`), run 25 at 59adc77 and run 27 at ee45035 |
| hold at FF and SS | >= 0 | +0.9 ps at FF, +27.0 ps at SS, runs 20 and 25 | +3.3 ps at FF, +26.6 ps at SS, run 25; +3.3 ps at FF, run 27 |
| setup in shift at SS | WNS >= 0 | +369.4 ps, runs 20 and 25 | +367.0 ps, run 25 |
| port register skew at SS | 58.8 ps | 53.3 ps (`mesh_clk`), 9.6 ps (`hclk`), runs 20 and 25 | 53.0 ps, 9.3 ps, run 25 |
| placed instances (`scripts/check_size.sh`) | plan 61,000, within 5% | 60,916 (55,405 standard cells), runs 20 and 25 | 60,953 (55,442 standard cells), runs 25 and 27 |
| SLVT share | <= 25% of cells | 9.3%, runs 20 and 25 | 9.5%, runs 25 and 27 |
| one-cycle lookup read (`scripts/lookup_read.sh`) | one cycle | +510.2 ps on bank 0, +589.9 ps on bank 1, runs 20 and 25 | +511.2 ps, +598.0 ps, runs 25 and 27 |
| scan shift of all 16 chains (`scripts/scan_shift.sh`) | every bit | 9,284 bits, runs 20 and 25 | 9,280 bits, runs 25 and 27 |
| frozen against release 1.0 (`[frozen]`) | no cell moved, at most 436 added, at most the 130 gates of the old cones removed | not applicable | none moved, 167 added, 130 removed, 73 resized, 612 nets rerouted, run 25 |
| netlist against RTL, and against its synthesis | every register equal | rtl and equiv pass, runs 20 and 25 | rtl passes; equiv open on 16 undecided points (signoff/pending), runs 25 and 27; the ECO's own proof: 9,935 of 9,935 endpoints equal, runs 25 and 27 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 (`make eco-function`) |

Every other figure of the table below is the same for both releases in run 25 (clock slew 28.3 ps, IR drop 0.92% at 51.9 mW, coverage, routing, bench goals, die area).

## Release 1.2, the 900 MHz grade (not signed off)

Release 1.2 is a faster grade of the slice, with `mesh_clk` at 1.111 ns in func, built from release 1.1's RTL with the same SRAMs, `TXN_ENTRIES` = 12, outline, pins and pin order as release 1.0. It is **not signed off**. Its first routed block (run 33: run 31's stored route taken through the detailed route, the in-place repair on the routed block and the steps of `make signoff-900`, on eight threads; the flow's stages are those of 1e34640) meets setup and hold at 1.111 ns at every corner on the sign-off's extraction, keeps every port register within 55.5 ps of the mean, and passes the frozen comparison with release 1.0's floorplan, DRC, LVS, the bench on both netlists and the project's scan, reset, lookup and floorplan checks. It fails on two items:

- electrical: 8 pins of one net (net10943, a BUFx5 driving 8 loads across 107 um) are over the 320 ps slew limit, up to 346 ps at SS. The in-place repair cannot mend them, since the driver is already SLVT. The grade's flow now runs a second repair with new cells after the in-place one (`ECO_SECOND_REPAIR=2`); its one run so far (run 35) was stopped in its incremental route, so that repair is unproven and `make signoff-900` from a clean checkout has not been run with it.
- size (`scripts/check_size.sh`): 64,083 placed instances, 5.1% over the plan's 61,000, 33 instances more than 5%. The excess is hold buffers at the 25 ps margin that the plan sets for FF hold at the stored route.

The sign-off of run 33's block, with the grade's configuration of 03c24cd, ended SIGNOFF FAIL with 26 checks passed and power, IR drop and electrical failed: the power workload was written in a form that the sign-off does not read. With that fixed (3693214), power and IR drop were run again on the same database (`--only power,ir`) and pass, so electrical is the one failing check of the sign-off. The release run (`--release`) was not run.

The layout of run 33's block (`flow/layout_image.py` on its GDS, as `make layout-image` runs it):

![900 MHz grade layout](runs/33_grade_layout.png)

Targets against run 33's figures (`signoff run signoff/snoop_filter_900.toml -D variant=f900c` with the configuration of 03c24cd, and the own checks of `make signoff-900`, on the database built by the flow of 1e34640):

| target | limit | run 33 |
|---|---|---|
| mesh clock, setup at SS in func | 1.111 ns, WNS >= 0 | +6.4 ps (`u_arbiter.op_l[54]` to `u_lookup1.u_sram0.u_macro/addr_in[0]`) |
| setup in shift at SS | WNS >= 0 | +373.6 ps |
| hold at SS and FF, both modes | >= 0 | +8.0 ps at FF (scan input of `u_regs.u_mesh.entry_cmd_way[1]`), +15.4 ps at SS |
| port register skew at SS | 55.5 ps | 47.2 ps (`mesh_clk`), 11.2 ps (`hclk`) |
| clock slew at TT | 60 ps | 27.5 ps |
| slew and capacitance | Liberty limits | **8 pins over the slew limit**, worst 346 ps against 320 ps; capacitance met |
| frozen against release 1.0's floorplan | ports, pins, pin order, outline | pass |
| routing, DRC, LVS | no overflow, no violation | 0 router violations, DRC and LVS pass |
| one-cycle lookup read (`scripts/lookup_read.sh`) | one cycle | +471.7 ps on bank 0, +436.4 ps on bank 1 |
| scan shift of all 16 chains (`scripts/scan_shift.sh`) | every bit | 9,280 bits |
| four-state reset (`scripts/xcheck.sh`) | no unknown control output | pass |
| placed instances (`scripts/check_size.sh`) | plan 61,000, within 5% | **64,083, +5.1%** |
| SLVT share | <= 25% of cells | 10.2% |
| bench on RTL and both netlists, coverage, mutants | every test; 90%; 26 of 30, 14 of 20 | 16 of 16, 24 of 24 gate-level; 99.1% lines, 98.7% branches; 27 of 30, 19 of 20 |
| static IR drop, power | 3% per rail, about 54 mW | 0.97% on VSS, 0.79% on VDD, at 54.34 mW at TT (`--only power,ir` at 3693214) |

Its hand-off views were built from run 33's database by the hand-off stage and read back with the grade's constraints (2425cec). Every view was read, each constraint view gives the project's figures on the database, and the late and early models agree with the block's derated analysis within 1 ps at every timed port at 4 and 2 fF and at 16 fF at FF; at 16 fF at SS one output (`ring_out_data[222]`) is 1.1 ps early, and the timing model writer's nominal model, from which the models are corrected, is up to 4.5 ps early on that output. The read-back therefore fails (signoff/pending), as does the first read-back, which compared the constraint views with release 1.0's constraints. The way map reading stopped on a dummy load of the clock tree and passed once the script skipped it, checked alone on the same netlist. The views are in `build/pnr/handoff/f900c` of that build and are not committed.

The runs of the grade (runs/, records 28 to 35):

| run | change | stored route, setup at SS | FF hold | placed instances | outcome |
|---|---|---|---|---|---|
| 28 at ee45035 | release 1.0's flow on the patched RTL at 1.111 ns | -67.5 ps | +12.8 ps | 64,242 | the register block's leaves up to 154 ps after the mean clock arrival |
| 29 at 7629c94 | each late leaf fed from a net two levels up | none: overflow | | | ten long branches on one trunk net |
| 30 at e10f657 | each group of late leaves on a BUFx12 of its own | -29.8 ps | +23.3 ps | 64,036 | detailed route killed for want of memory |
| 31 at 529953c | as run 30, keeping a group where no level helps | -13.6 ps | +18.5 ps | 64,083 | taken to the detailed route in run 33 |
| 32 at 319c5ee | groups fed through tap buffers (tree stage only) | not routed | | | worse than run 31, reverted |
| 33 at 1e34640 | run 31's stored route, detailed route, in-place repair, sign-off | +6.4 ps at sign-off | +8.0 ps at sign-off | 64,083 | SIGNOFF FAIL on electrical (and power, IR: see above); size misses by 33 |
| 34 at 02315af | two series buffers out of the ungated tree's top, balancing it against the gated branches | +19.9 ps (first round) | +13.2 ps, repair unfinished | | first global route overflowed by one track; not taken, reverted (12fba6a) |
| 35 at 47b0abd | second repair with new cells on run 33's block | | | | stopped in its incremental route |

The grade's limits, ports, pins and outline are release 1.0's. Its settings are in files of its own, and the shared scripts gained only steps that run when the grade asks for them (`LEAF_LATE_PS`; `ECO_SECOND_REPAIR` and the repair's input and output names; the read-back's constraints), so releases 1.0 and 1.1 build as before, but no run since run 27 (ee45035) has rebuilt them.

## Release 1.0.2

The block is signed off. Release 1.0.2 is release 1.0's design with timing models whose output tables also follow the block away from the constraints' 4 fF load. Release 1.0.1's models took that load dependence from the timing model writer, which leaves out the wire from each output buffer to its pin, and were up to 8.7 ps early at 16 fF. The hand-off stage at e510ac4 fits each output table to the block at 4 and 24 fF (doc/plan.rst, Hand-off timing views). Run 25 rebuilt release 1.0 with one `make signoff` in a fresh clone of 59adc77 on a new machine, with every sign-off and own-check figure equal to run 20's, and the stage at e510ac4 wrote the views from its database. Read back, the models agree with the block's derated analysis within 0.1 ps at every timed port with 4 fF on the outputs, and within 0.8 ps at every timed output at 2 and 16 fF, at SS and FF. The netlist, constraint views and abstract are byte for byte those of the hand-off stage of 59adc77 on the same database. The release run (`signoff run signoff/snoop_filter.toml --release`) in run 25's clone on its database ended SIGNOFF PASS with 30 checks passed and nothing open (runs/25_fresh_clone_both_releases.rst).

The figures below come from run 20's sign-off step at 03ccac2 unless the row names another (runs/20_single_invocation.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| mesh clock, setup at SS in func | 1.176 ns, WNS >= 0 | +30.8 ps (`u_lookup1.g_channel[1].g_way[0].syndrome_q[0]` to `u_update1.new_entry_w[36]`) | run 20, sign-off at 03ccac2 |
| setup in shift | WNS >= 0 | +369.4 ps at SS | run 20, sign-off at 03ccac2 |
| hold at SS and FF, both modes | >= 0 | +0.9 ps at FF, +27.0 ps at SS | run 20, sign-off at 03ccac2 |
| slew and capacitance | Liberty limits | 0 pins over (worst slew 302.2 ps against 320 ps at SS), 0 over the capacitance limit; every port has its buffer | run 20, sign-off at 03ccac2 |
| clock slew and port register skew | 60 ps at TT; 58.8 ps | 28.3 ps; 53.3 ps at SS (`mesh_clk`), 9.6 ps (`hclk`) | run 20, sign-off at 03ccac2 |
| scan chains | 16, one clock each | 15 on `mesh_clk`, 1 on `hclk`; shift simulation of all 16 passes (9,284 bits) | run 20, `scripts/scan_shift.sh` at 03ccac2 |
| netlist against RTL, and against the synthesized netlist | every register equal | the rtl comparison and equivalence pass | run 20, sign-off at 03ccac2 |
| uncontended latency, accept to first flit | <= 6 cycles | 6 on the RTL; the gate-level runs of both netlists pass the same test | bench `+test=latency`, run 20's sign-off at 03ccac2 |
| sustained rate, alternating banks | 100% | 100% | bench `+test=workload`, run 20's sign-off at 03ccac2 |
| burst of misses into full sets (`bench_recall_burst_requests_pct`) | 100% | 100% | bench `+test=recall`, run 20's sign-off at 03ccac2 |
| one-cycle lookup read (SRAM, wire, 8-way compare, hit encode) | one cycle | +510.2 ps at SS on bank 0 (239.8 ps SRAM, 142.0 ps wire, 259.5 ps logic), +589.9 ps on bank 1 | run 20, `scripts/lookup_read.sh` at 03ccac2 |
| placed instances | estimate about 50,000 (`TXN_ENTRIES` 12 to 24); plan corrected at RTL freeze to 61,000 at `TXN_ENTRIES` = 12, within 5% | 60,916 instances with taps and end caps (55,405 standard cells, sign-off's count), with `TXN_ENTRIES` = 12 | run 20, `scripts/check_size.sh` at 03ccac2; the plan's Placed size; runs/txn_entries.rst |
| die area (`die_area_um2`), fixed at RTL freeze | 39,200 um2 (280 by 140 um) | 39,200 um2 | run 20, sign-off at 03ccac2 |
| start utilization | 50% | 52.1% on the 280 by 140 um die (cells 8,521 um2, SRAMs 11,236 um2) | run 20, sign-off at 03ccac2 |
| SLVT share | <= 25% of cells | 9.3% | run 20, `scripts/check_size.sh` at 03ccac2 |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | 0.92% on VSS (6.5 mV), 0.75% on VDD, at 51.9 mW | run 20, sign-off at 03ccac2 |
| withdrawn 256x256 macro | none in any netlist or database | none (floorplan check and sign-off) | run 20, sign-off at 03ccac2 |
| routing | no overflow, no DRC | global route without overflow, 0 detailed-route violations, DRC and LVS pass | run 20, sign-off at 03ccac2 |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.1% lines, 98.6% branches; 27 of 30, 19 of 20 | run 20, sign-off at 03ccac2 |

## Release history

| release | content | sign-off |
|---|---|---|
| 1.2 | the 900 MHz grade (`mesh_clk` at 1.111 ns), run 33's block from the flow of 1e34640, views built from it | not signed off: SIGNOFF FAIL on electrical alone (8 pins over the slew limit) once power and IR drop were run again with the corrected workload; size 33 instances over the plan's 5% |
| 1.1 | `CTRL.CE_IRQ_MASK` as an ECO on release 1.0's database (eco/ce_irq_mask.patch), built by `make signoff` in runs 25 (59adc77) and 27 (ee45035), views from run 27 | not signed off: SIGNOFF OPEN, 28 checks passed, equiv open on a 'tool:' row; release run SIGNOFF FAIL on equiv alone, 29 checks passed |
| 1.0.2 | release 1.0 rebuilt by run 25 (59adc77), timing models whose output tables are fitted to the block at 4 and 24 fF (e510ac4) | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks, nothing open |
| 1.0.1 | release 1.0's layout with late and early timing models for SS and FF corrected to the block's derated analysis, and constraint views for each mode and corner that need no other file (run 21 at e47c03c) | release run on run 20's database at 214d509: SIGNOFF PASS, 30 checks, nothing open |
| 1.0 | the block signed off from one `make signoff` in a fresh clone at 03ccac2 (run 20, 2 h 57 min); nominal timing models and constraints that sourced the sign-off installation's procedures | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks, nothing open |

## Status

The figures in this README come from the runs named beside them, each with its commit: releases 1.0 and 1.1 from runs 20, 25 and 27 (run 27 at ee45035 is the last to show both), the 900 MHz grade from runs 28 to 35 (run 33's block was built by the flow of 1e34640 and signed off with the configuration of 03c24cd and 3693214), and `make ci` from b75c1e5. Later commits change the documents, the run records, signoff/pending and the read-back's way map, none of which changes a stage of either release or a step of `make ci`.

Closed: the specification (doc/), the two Murphi models (`make model`), the reference model and the self-checking testbench, the full-size RTL, the constraints for both modes, and the flow from synthesis to GDS with its repair on the routed block, its hand-off views (`make handoff`) and `make signoff`. Run 20 signs off with SIGNOFF PASS from one `make signoff` in a fresh clone, and its scan shift, four-state reset, size, lookup read and floorplan checks pass. All twelve bench runs pass on the RTL and on both netlists of run 20 and see every response at the latency that the reference model predicts. Release 1.0.1's hand-off views were built from run 20's database and read back (run 21): the late and early models agree with the block's derated analysis to 0.1 ps at every timed port, and each constraint view alone gives the sign-off's worst slack and the same port slacks as the project's constraints. Runs 25 and 27 rebuilt release 1.0 with one `make signoff` in a fresh clone on new machines with the same figures (run 27 at ee45035, after the 900 MHz grade's changes to shared flow files), and release 1.0.2's models, fitted at two loads, agree with the block within 0.8 ps at 2 and 16 fF. `make ci`, which also runs the function checks of release 1.1's configuration and the lock check of the 900 MHz grade, passed from a fresh clone with an empty HOME at b75c1e5 in 10.9 minutes (and at 488286d in 13.0 minutes). For release 1.1, the ECO stage's own proof, which stands in for the open equivalence item, fails as it must on three altered inputs (`make eco-check-bad`, run 26 at 11c0809), and release 1.1's views were written by the hand-off stage at ee45035 on the ECO's database and read back (run 27). For the 900 MHz grade, run 33's block (flow of 1e34640, sign-off configuration of 03c24cd, power and IR drop again at 3693214) meets setup (+6.4 ps at SS) and hold (+8.0 ps at FF) at 1.111 ns, the port register skew (47.2 ps) and every sign-off check but electrical, and passes the scan shift, four-state reset, lookup read and floorplan checks; its views were built and read back at 2425cec (runs/33_grade_routed.rst).

The RTL was frozen at f42e276. Every change since names its reason in its commit message. The outline, 280 by 140 um (39,200 um2, core 1.08 um inside the die), follows from the measured cell and SRAM area at 50% utilization, as the specification derives.

Open:

- The timing models are estimates, since the SRAM has a typical view only. Release 1.0.1's output tables are exact at the constraints' 4 fF load only (up to 8.7 ps early at 16 fF, run 25), and the integration notes give a parent that keeps them 0.75 ps per fF of difference from 4 fF. Release 1.0.2's were compared with the block at 2, 4 and 16 fF only, and are fitted at 4 and 24 fF.
- Hold at FF is met by 0.9 ps on one scan link, after the repair moved eight clock buffers. The global route's 15 ps hold margin lost 19.7 ps to extraction in runs 19 and 20, and runs 25 and 27 repeat the 0.9 ps.
- Release 1.2, the 900 MHz grade, is not signed off (Release 1.2 above): run 33's block meets setup (+6.4 ps) and hold (+8.0 ps at FF) at 1.111 ns and the port register skew (47.2 ps), but 8 pins of one net are over the slew limit and its size is 33 instances over the plan's 5%. The second repair meant for the slew (`ECO_SECOND_REPAIR=2`) has not finished a run (run 35), and no `make signoff-900` from a fresh clone has been run. Both misses stand in signoff/pending.
- Release 1.1 (`CTRL.CE_IRQ_MASK`, an ECO on release 1.0's database) is not signed off. Run 25 was one `make signoff` in a fresh clone of 59adc77 with `build/` linked to an empty folder, on a new machine, through both releases in 5 h 27 min. Release 1.0 ended SIGNOFF PASS with every own check passing. The ECO then ran from release 1.0's database with no step by hand: 167 cells added, 130 removed, 73 resized, none moved, 612 nets rerouted with no router violation, setup +3.4 ps at SS and hold +3.3 ps at FF. Its hand-off views were written by the hand-off stage of 59adc77 and read back (the stage at e510ac4, run on the ECO's database in a separate folder, gave models within 0.8 ps of the block at 2, 4 and 16 fF), and its own checks (scan shift, four-state reset, size, lookup read, floorplan) passed. Its sign-off ended SIGNOFF OPEN with 28 checks passed and only equiv open: the check's solver leaves the same 16 points of unchanged ECC trees undecided as in run 24 (signoff/pending, a fault of the check), while the ECO stage's own proof decides all 9,935 endpoints and the rtl check passes. The release run of the ECO's configuration on the same database failed on that item alone, with 29 checks passed (runs/25_fresh_clone_both_releases.rst). Run 27 at ee45035 repeated the build, the ECO, its views and its sign-off with the same figures and the same 16 undecided points. Its function is closed on the patched copy (`make eco-function`: bench 16 of 16, mutants 27 of 30 and 19 of 20, release 1.0's four survivors).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the bench, coverage and the mutants (for release 1.0 and for release 1.1's patched copy), the lock check of the 900 MHz grade's configuration, the flow through global placement with its checks, the early sign-off on the placed database, and the floorplan and size checks. The grade's flow is not in CI: its synthesis, floorplan and global placement took about six minutes in run 28, which would bring a 12-minute CI run to about 18 of its 20. Other targets:

| target | does |
|---|---|
| `make model` | builds and runs the Murphi models of the protocol and the pipeline (needs Debian's `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each redone only when the contents of its inputs change |
| `make global-route` | the route stage up to its repair on the stored global route, saved as a stage of its own, to judge a run before its detailed route |
| `make handoff` | GDS, abstract, late and early Liberty for SS and FF corrected to the block's derated analysis, netlist, parasitics, constraints for each mode and corner, pin order and scan chains |
| `make handoff-readback` | each hand-off view read once by the tool that takes it, the models and constraint views compared with the block, for the run record |
| `make handoff-readback-bad` | the read-back on nominal models, which must fail (`BAD_MODELS=folder/snoop_filter_%.lib` names others) |
| `make eco-source`, `eco-function` | release 1.1's RTL, bench, model and documents as eco/ce_irq_mask.patch on a copy, and its function checks |
| `make eco-synth`, `eco-patch`, `eco-check`, `eco-route`, `eco-final`, `eco-handoff`, `signoff-eco` | release 1.1's ECO on release 1.0's database (eco/eco.mk), its views, and its sign-off with the own checks; `make signoff` runs `signoff-eco` after release 1.0's |
| `make eco-check-bad` | the ECO stage's own proof on three altered inputs (tests/cases/eco/), each of which it must report with the endpoints named there |
| `make f900-TARGET` | any flow target for the 900 MHz grade (variant `f900`, flow/config_900.mk and flow/cts_900.mk, constraints/snoop_filter_900.*.sdc), such as `f900-global-route` or `f900-final` |
| `make signoff-900` | the 900 MHz grade from a clean checkout, with release 1.0's floorplan for its frozen comparison: flow, hand-off views and read-back, `signoff run signoff/snoop_filter_900.toml` and the own checks |
| `make ci-900-lock` | the grade's sign-off configuration against the locked limits (part of `make ci`) |
| `make grade-paths` | worst setup paths by group, failing endpoints and clock arrivals by unit under a grade's constraints (`PNR_CONSTRAINTS`), on `GRADE_ODB` with `GRADE_SPEF` or its own global route |
| `make trial-route`, `placement-image`, `floorplan-image`, `layout-image` | congestion estimate, pictures of the placed block (by unit, and labelled for this README) and of the routed block |
| `scripts/xcheck.sh` | four-state reset check in Icarus |
| `scripts/scan_shift.sh` | scan shift simulation of every chain |
| `scripts/check_size.sh` | placed instances and SLVT share of a database |
| `make signoff` | the whole flow, the hand-off views, the full sign-off run and the own checks |

`build/` holds every result and is not committed. `PNR_VARIANT=name` puts a flow run in a folder of its own. The repair stage on the routed block swaps cells for twins of another threshold voltage with the same outline and pins, which leaves every routed wire as it is: cells on paths under its setup or hold margin, clock buffers above port registers far from the mean arrival, and clock buffers above registers whose paths have no cell left to swap. `ECO_REPAIR=0` passes the block through unchanged, and `ECO_REPAIR=2` also inserts cells and routes them, which stopped with DRT-1231 in run 13.

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and `rumur` from Debian's packages for `make model`. The flow copies the ASAP7 platform into `build/` at run time without the withdrawn `fakeram7_256x256` views.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/, tb/ | reference model and testbench |
| formal/ | Murphi models |
| constraints/ | SDC for `func` and `shift`, and the flow's additions |
| flow/ | flow settings and scripts by stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/cases/ | inputs that the project's checks must reject |
