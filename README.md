# Martinique-SF snoop filter slice

The snoop filter slice tracks which private L2 caches of a 64-core server processor hold each line of one address-hashed sixty-fourth of memory, for the line's data and its allocation tags. It holds 4,096 directory entries (8 ways by 512 sets, two banks) in eight 256x128 SRAMs, takes up to one request per cycle from the mesh when requests alternate between the banks, sends snoops and completions within six cycles, and passes the 576-bit mesh data ring through two register stages. The block is `snoop_filter`, in SystemVerilog, implemented on ASAP7 at 850 MHz with OpenROAD-flow-scripts.

![layout](runs/41_layout.png)

Release 1.3's routed block, run 41 (`make layout-image`): the mesh channels and the control logic in the north band, the ring columns at the west and east edges, and the eight SRAMs in two banks along the south edge with the way channels between them.

## Release 1.3 (not signed off: sustained rate)

Release 1.3 is a new layout of the whole block at 850 MHz from the current sources. Its function is release 1.1's, with the corrected-error interrupt mask (`CTRL.CE_IRQ_MASK`) now in the RTL, and three changes:

- `scan_en` acts only while `scan_mode` is 1. A kit AND behind the `scan_enable_gate` wrapper drives every clock gate's test enable and every scan flip-flop's SE. Before, `scan_en` high in functional mode opened the gated registers and made the flip-flops shift.
- Writes to `ENTRY_CMD` and `INJECT` end with the two-cycle ERROR response while the mesh domain is in reset or initializing. Before, they ended OKAY and were lost.
- The hit encode is in L, as the specification places it: a way hits only with no ECC error, and the lowest hitting way's select, number and any-hit bit are registered at the end of L. The lookup read check ends at those registers.

Run 41 is release 1.3's block: run 40's routed database (placement of run 37 at 58b5be5, route stage of a5214a5, tree stage of 1ee1276), repaired on the routed block by the in-place repair and the local repair of fbab941, and put through the sign-off by `make signoff` at fbab941 (run records 37 to 41 in runs/). The sign-off ends SIGNOFF OPEN: 28 checks pass, and the goals check is open on the sustained rate alone, a row of signoff/pending. Every own check passes. The sign-off's first run on the in-place repair alone failed hold at FF by 13.3 ps on one scan link, slew on 17 pins and one unlisted crossing, which the local repair and the sign-off configuration now mend (runs/41_local_repair.rst). Run 42 rebuilt the block with one `make signoff` in a fresh clone of 9e15d8b, moved to 9db0aba before its sign-off step, in 3 h 35 min. Every sign-off and own-check figure repeated run 41's, the layout picture is byte for byte the same, and the gate-level runs passed with the bench of 70e3bd5. Its hand-off views were read back at both corners, with the models within 0.6 ps of the block at 2, 4 and 16 fF and every constraint view equal to the project's constraints (runs/42_fresh_clone_release_1_3.rst).

The figures below come from run 41's `make signoff` at fbab941, and run 42's repeated each of them, unless the row names another source.

| target | limit | measured |
|---|---|---|
| mesh clock, setup at SS in func | 1.176 ns, WNS >= 0 | +20.3 ps (TT +207.6 ps, FF +290.0 ps) |
| setup in shift | WNS >= 0 | +346.5 ps at SS |
| hold at SS, TT and FF, both modes | >= 0 | +5.6 ps at FF, +7.0 ps at TT, +8.7 ps at SS |
| slew and capacitance | Liberty limits | no pin over either limit; every port has its buffer (electrical, 13 of 13) |
| clock slew and port register skew | 60 ps at TT; 58.8 ps | 31.8 ps; 57.0 ps at SS |
| scan chains | 16, one clock each | 15 on `mesh_clk`, 1 on `hclk`; shift simulation of all 16 passes (9,272 bits) |
| netlist against RTL, and against the synthesized netlist | every register equal | the rtl comparison and equivalence pass |
| clock-domain crossings | every crossing listed | pass (8 of 8) |
| bench on RTL and both netlists | every run | 16 of 16 on RTL, 24 of 24 gate-level items (run 42 with the bench of 70e3bd5) |
| uncontended latency, accept to first flit | <= 6 cycles | 6 |
| sustained rate, alternating banks (`bench_sustained_requests_pct`) | 100% | **75%** over the workload's window: 100% for traffic within the specification's conditions, **51%** for hits that cycle through one set in each bank, **80%** when one request in four snoops |
| burst of misses into full sets | 100% | 100% |
| one-cycle lookup read (SRAM, wire, 8-way compare and hit encode, to `hit_way_l`) | one cycle | +248.6 ps at SS on bank 0 (239.8 ps SRAM, 177.8 ps wire, 509.0 ps logic), +243.7 ps on bank 1 (`scripts/lookup_read.sh`) |
| placed instances | about 50,000; plan 61,000 at `TXN_ENTRIES` = 12, within 5% | 60,654 with taps and end caps (55,143 standard cells) (`scripts/check_size.sh`) |
| SLVT share | <= 25% of cells | 10.3% (`scripts/check_size.sh`) |
| die area, utilization | 39,200 um2; 50% at the start | 39,200 um2; 51.7% at sign-off |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | 0.82% (5.8 mV) at 51.1 mW |
| withdrawn 256x256 macro | none in any netlist or database | none (floorplan check and sign-off) |
| routing | no overflow, no DRC | global route without overflow, 0 detailed-route violations, routing, DRC and LVS pass |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.7% lines, 98.4% branches; 27 of 30, 19 of 20 |
| floorplan and scan targets | `make check-floorplan` | all met |

The port register skew is 1.8 ps inside its limit and FF hold 5.6 ps, both thin. The SRAM paths rest on a typical-only SRAM view, so their slack is an estimate.

The sustained rate is a miss and stands in signoff/pending. The requirements ask for one request per cycle with alternating banks whenever fewer than `TXN_ENTRIES` transactions are open. The set interlock has no bypass, so a bank that repeats a set every second cycle takes a request only every fourth cycle, and each deferred completion takes an issue slot (the specification, Issue (R)). The workload now includes both kinds of traffic, and the figure above is measured over them.

The new bench cases fail on the RTL before the changes (56bf4d8) and pass after them: `+test=registers` (40 edges of `scan_en` with `scan_mode` low change an entry), both random runs (`scan_en` toggling through all traffic gives a completion the wrong tag) and `+test=mesh_reset` (an `ENTRY_CMD` write in the first `hclk` cycle after the mesh reset falls, another 8 cycles later, and an `INJECT` write end OKAY). A command write whose address phase ends before the mesh reset reaches the fabric domain is still answered OKAY and dropped. Since 70e3bd5, `+test=mesh_reset` checks that for an `ENTRY_CMD` read and an `INJECT` arm taken 1.1 ns before the fall (DR-52), and that `STATUS.MESH_READY` still reads 1 at the first edge that refuses a command write and 0 at the next (DR-53).

## Earlier releases

Releases 1.0 to 1.2 were built from the RTL frozen at f42e276 and, for 1.1 and 1.2, release 1.1's patch of it. Their databases are rebuilt by `make signoff` (releases 1.0 and 1.1) and `make signoff-900` (release 1.2) at f48f579, the last commit whose sources are theirs. The ECO of release 1.1 (eco/, with its patch eco/ce_irq_mask.patch, and signoff/snoop_filter_eco.toml) stays in the tree for that purpose only. It is outside the build and CI of later commits, whose sources already carry the patch. Its window router has since moved to flow/route_local.tcl, where release 1.3's local repair uses it, and eco/eco.mk names it there. `make signoff-900` at a later commit builds the grade from the current sources, which has not been run.

### Release 1.2, the 900 MHz grade (not signed off)

A faster grade of release 1.1 with `mesh_clk` at 1.111 ns, the same SRAMs, `TXN_ENTRIES` = 12, outline, pins and pin order as release 1.0. Run 33's block (the flow of 1e34640, sign-off configuration of 03c24cd, power and IR drop run again at 3693214) meets setup (+6.4 ps at SS) and hold (+8.0 ps at FF) at every corner, a port register skew of 47.2 ps against 55.5 ps, and every sign-off check but electrical: 8 pins of one net (net10943, a BUFx5 driving 8 loads across 107 um) are up to 346 ps against the 320 ps slew limit. Its size is 64,083 placed instances, 33 over the plan's 5%, and the read-back of its views fails on one output, whose slow models are 1.1 ps early at 16 fF against a tolerance of 1 ps. All three stand in signoff/pending (runs/33_grade_routed.rst, runs 28 to 35).

![900 MHz grade layout](runs/33_grade_layout.png)

### Release 1.1 (not signed off)

Release 1.1 adds `CTRL.CE_IRQ_MASK` as an ECO on release 1.0's routed database: 167 cells added, 130 removed, 73 resized, none moved, 612 nets rerouted, setup +3.4 ps at SS and hold +3.3 ps at FF (runs 25 and 27 at 59adc77 and ee45035). Its sign-off ends SIGNOFF OPEN with 28 checks passed. The equivalence check's solver leaves 16 points of unchanged ECC trees undecided, a row of signoff/pending whose reason starts with 'tool:'. The ECO stage's own proof (`make eco-check` at f48f579) decides all 9,935 endpoints of the patched database equal to the patched synthesis, and fails as it must on three altered inputs (run 26). Its views come from run 27. A chip that needs SIGNOFF PASS on every check keeps release 1.0.2.

### Release 1.0.2 (signed off)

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
| sustained rate, alternating banks | 100% | 100% on that workload, which repeated no set in a bank and sent no request that snoops; on traffic that does, the rate is a miss (Release 1.3) | bench `+test=workload`, run 20's sign-off at 03ccac2 |
| burst of misses into full sets (`bench_recall_burst_requests_pct`) | 100% | 100% | bench `+test=recall`, run 20's sign-off at 03ccac2 |
| one-cycle lookup read (SRAM, wire and 8-way compare; the hit encode was in U in this release) | one cycle | +510.2 ps at SS on bank 0 (239.8 ps SRAM, 142.0 ps wire, 259.5 ps logic), +589.9 ps on bank 1 | run 20, `scripts/lookup_read.sh` at 03ccac2 |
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
| 1.3 | a new layout at 850 MHz from the current sources: release 1.1's function, `scan_en` gated by `scan_mode`, `ENTRY_CMD` and `INJECT` writes refused during a mesh reset, hit encode in L; run 41's block, views from its `make signoff` at fbab941, rebuilt with equal figures by run 42 from a fresh clone | not signed off: SIGNOFF OPEN, 28 checks passed, goals open on the sustained rate (75%), a row of signoff/pending; every own check passes |
| 1.2 | the 900 MHz grade (`mesh_clk` at 1.111 ns), run 33's block from the flow of 1e34640, views built from it | not signed off: SIGNOFF FAIL on electrical alone (8 pins over the slew limit) once power and IR drop were run again with the corrected workload; size 33 instances over the plan's 5% |
| 1.1 | `CTRL.CE_IRQ_MASK` as an ECO on release 1.0's database (eco/ce_irq_mask.patch), built by `make signoff` in runs 25 (59adc77) and 27 (ee45035), views from run 27 | not signed off: SIGNOFF OPEN, 28 checks passed, equiv open on a 'tool:' row; release run SIGNOFF FAIL on equiv alone, 29 checks passed |
| 1.0.2 | release 1.0 rebuilt by run 25 (59adc77), timing models whose output tables are fitted to the block at 4 and 24 fF (e510ac4) | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks, nothing open |
| 1.0.1 | release 1.0's layout with late and early timing models for SS and FF corrected to the block's derated analysis, and constraint views for each mode and corner that need no other file (run 21 at e47c03c) | release run on run 20's database at 214d509: SIGNOFF PASS, 30 checks, nothing open |
| 1.0 | the block signed off from one `make signoff` in a fresh clone at 03ccac2 (run 20, 2 h 57 min); nominal timing models and constraints that sourced the sign-off installation's procedures | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks, nothing open |
## Status

The figures in this README come from the runs named beside them, each with its commit: release 1.3 from run 41's `make signoff` at fbab941 on run 40's routed block (runs 37 to 41 at 58b5be5, a5214a5, eb70fa6, 1ee1276 and fbab941, each record naming the stages that ran), repeated by run 42's `make signoff` in a fresh clone of 9e15d8b moved to 9db0aba before its sign-off step; `make ci` from fresh clones of df6df16 and 13fbf47 with an empty HOME, which passed in 14.6 minutes with nothing else running and in 12.9 minutes beside a read-back; releases 1.0 and 1.1 from runs 20, 25 and 27; the 900 MHz grade from runs 28 to 35. The bench gained two checks at df6df16 (the cycle of the first credit after each mesh reset, and lines in set 255 of each bank that must miss after one). At df6df16, `signoff run --only lock,design,bench,coverage,mutants` passed with the figures of the table (16 of 16 bench items, 98.7% lines, 98.4% branches, 27 of 30 and 19 of 20 mutants). The bench gained the data-phase cases of DR-52 and DR-53 at 70e3bd5, after which the same command passed with the same figures, and run 42's gate-level runs passed with that bench on both netlists.

Closed: the specification (doc/), the two Murphi models (`make model`), the reference model and the self-checking testbench with the cases of release 1.3's changes, the full-size RTL, the constraints for both modes, the flow from synthesis to GDS with its repair on the routed block, its hand-off views (`make handoff`) and `make signoff`, which rebuilt release 1.3 from a fresh clone in run 42, whose views were then read back at both corners. Release 1.0.2 is signed off (runs 20 and 25, SIGNOFF PASS on the release run). Release 1.3 meets every target of the sign-off but the sustained rate: setup and hold in both modes at every corner, slew, clocks and port skew, crossings, equivalence, routing, DRC, LVS and IR drop, and every own check (scan shift, four-state reset, size, lookup read to the encoded hit, floorplan).

The RTL was frozen at f42e276 for releases 1.0 to 1.2. Release 1.3 changes it, with each reason in its commit message, and is laid out anew. The outline, 280 by 140 um (39,200 um2, core 1.08 um inside the die), follows from the measured cell and SRAM area at 50% utilization, as the specification derives.

Open:

- The sustained rate with alternating banks is 75% over the workload's window, against one request per cycle: 51% for a bank that repeats a set every second cycle and 80% when one request in four snoops (signoff/pending). Release 1.3 is therefore not signed off.
- Port register skew (57.0 ps against 58.8 ps) and FF hold (+5.6 ps) have little margin. On run 40's tree the transaction table's state registers arrive 130 ps after the recall line registers that they feed, about 71 ps of it because the SRAM clock buffers hang on the series buffers above the ungated tree (runs/40_tree_stage.rst). That tree change has not been tried.
- The in-place repair stopped once in run 40 with ORD-2018 inside the timing engine's threaded arrival search, and ran through on the same inputs in runs 41 and 42. No change was made for it.
- The bench checks a command write in the data phase of the mesh reset's fall (DR-52) at one offset of the fall only, with an entry read and an injection and no clear command. Two of its checks (`ERR_FLAGS` after the dropped injection, the new command after the reset) have not been seen to fail on their own (tb/README.rst).
- 28 leaf clock buffers of `mesh_clk` (BUFx12) drive nets without a load in release 1.3's block, found by the hand-off read-back of run 42. Neither the sign-off nor the own checks report them. Removing them moves the arrivals below their four parent nets, so it is left to the tree stage of the next layout (runs/42_fresh_clone_release_1_3.rst).
- The timing models are estimates, since the SRAM has a typical view only. The integration notes' figures are release 1.3's (run 42), apart from the paragraphs that name release 1.0's runs.
- Release 1.2 and release 1.1 are not signed off (Earlier releases), and no run since run 27 has rebuilt releases 1.0 and 1.1, so release 1.1's equivalence row ('tool:' in signoff/pending) has not been tried again on its database.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the bench, coverage and the mutants, the lock check of the 900 MHz grade's configuration, the flow through global placement with its checks, the early sign-off on the placed database, and the floorplan and size checks. The grade's flow is not in CI: its synthesis, floorplan and global placement took about six minutes in run 28, which would bring a 12-minute CI run to about 18 of its 20. Other targets:

| target | does |
|---|---|
| `make model` | builds and runs the Murphi models of the protocol and the pipeline (needs Debian's `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `eco-local`, `final` | the flow stages, each redone only when the contents of its inputs change |
| `make global-route` | the route stage up to its repair on the stored global route, saved as a stage of its own, to judge a run before its detailed route |
| `make handoff` | GDS, abstract, late and early Liberty for SS and FF corrected to the block's derated analysis, netlist, parasitics, constraints for each mode and corner, pin order and scan chains |
| `make handoff-readback` | each hand-off view read once by the tool that takes it, the models and constraint views compared with the block, for the run record |
| `make handoff-readback-bad` | the read-back on nominal models, which must fail (`BAD_MODELS=folder/snoop_filter_%.lib` names others) |
| `make eco-source`, `eco-function`, `eco-synth`, `eco-patch`, `eco-check`, `eco-check-bad`, `eco-route`, `eco-final`, `eco-handoff`, `signoff-eco` | release 1.1's ECO on release 1.0's database and its checks, at f48f579 only |
| `make f900-TARGET` | any flow target for the 900 MHz grade (variant `f900`, flow/config_900.mk and flow/cts_900.mk, constraints/snoop_filter_900.*.sdc), such as `f900-global-route` or `f900-final` |
| `make signoff-900` | the 900 MHz grade from a clean checkout, with release 1.0's floorplan for its frozen comparison: flow, hand-off views and read-back, `signoff run signoff/snoop_filter_900.toml` and the own checks |
| `make ci-900-lock` | the grade's sign-off configuration against the locked limits (part of `make ci`) |
| `make grade-paths` | worst setup paths by group, failing endpoints and clock arrivals by unit under a grade's constraints (`PNR_CONSTRAINTS`), on `GRADE_ODB` with `GRADE_SPEF` or its own global route |
| `make trial-route`, `placement-image`, `floorplan-image`, `layout-image` | congestion estimate, pictures of the placed block (by unit, and labelled for this README) and of the routed block |
| `scripts/xcheck.sh` | four-state reset check in Icarus |
| `scripts/scan_shift.sh` | scan shift simulation of every chain |
| `scripts/check_size.sh` | placed instances and SLVT share of a database |
| `make signoff` | the whole flow, the hand-off views, the full sign-off run and the own checks |

`build/` holds every result and is not committed. `PNR_VARIANT=name` puts a flow run in a folder of its own. The repair stage on the routed block swaps cells for twins of another threshold voltage with the same outline and pins, which leaves every routed wire as it is: cells on paths under its setup or hold margin, clock buffers above port registers far from the mean arrival, and clock buffers above registers whose paths have no cell left to swap. A local repair then inserts a delay cell for each endpoint under 3 ps of hold and mends nets over the slew limit by a stronger driver or a buffer at their far loads, and routes each group of the changed nets in a window of its own with every other wire held (`make eco-local`, `ECO_LOCAL=0` leaves it out). `ECO_REPAIR=0` passes the block through the in-place repair unchanged, and `ECO_REPAIR=2` inserts cells and routes the whole block incrementally instead, which stopped with DRT-1231 in run 13.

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
