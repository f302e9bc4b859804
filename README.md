# Martinique-SF snoop filter slice

The snoop filter slice tracks which private L2 caches of a 64-core server processor hold each line of one address-hashed sixty-fourth of memory, for the line's data and its allocation tags. It holds 4,096 directory entries (8 ways by 512 sets, two banks) in eight 256x128 SRAMs, serves one request per cycle from the mesh when requests alternate between the banks, sends snoops and completions within six cycles, and passes the 576-bit mesh data ring through two register stages. The block is `snoop_filter`, in SystemVerilog, implemented on ASAP7 at 850 MHz with OpenROAD-flow-scripts.

![floorplan](runs/16_floorplan.png)

Run 16's placed block (`make floorplan-image`): the ring columns at the west and east edges, the control logic in the north band, and the eight SRAMs in two banks along the south edge with the way channels between them. Registers are coloured by unit and other cells are grey. No wiring is drawn.

## Release 1.0

The block is not signed off. Run 16, one `make signoff` in a fresh clone of main with `build/` linked to an empty folder, ended SIGNOFF OPEN: 27 checks pass, and slack and electrical stay open with their figures in signoff/pending. Setup misses by 1.2 ps on one endpoint at SS, and 11 pins on two routed nets exceed the slew limit, whose drivers the in-place repair stage cannot strengthen. Every own check passed on the same database. The clone started at 2ca191c and was fast-forwarded before each stage whose inputs later commits changed, and its sign-off step ran at d538930 (runs/16_fourth_pass.rst). Figures in the table come from that run unless the row names another, and runs/signoff.csv was written by it. The release run (`signoff run signoff/snoop_filter.toml --release`, in run 16's clone on its database, after the sign-off step) ended SIGNOFF FAIL: 28 checks pass, the record check among them against runs/signoff.csv, and slack and electrical fail on the same two items, because the release allows nothing open. Note that the head of main also balances the clock gates after the tree (755ddb4, run 17), which run 16's tree stage ran without, so a `make signoff` at the head of main builds a different block from run 16's.

| target | limit | measured | run, commit |
|---|---|---|---|
| mesh clock, setup at SS in func | 1.176 ns, WNS >= 0 | -1.2 ps on one endpoint of 16,837 (`u_txn_table.tracked[7]` to `u_update0.snoop_tag_w[14]`) | run 16, sign-off at d538930 |
| setup in shift | WNS >= 0 | +371.5 ps at SS | run 16, sign-off at d538930 |
| hold at SS and FF, both modes | >= 0 | +0.9 ps at FF, +11.2 ps at SS | run 16, sign-off at d538930 |
| slew and capacitance | Liberty limits | 11 pins over the slew limit at SS (worst 424.9 ps against 320 ps), 0 over the capacitance limit; every port has its buffer | run 16, sign-off at d538930 |
| clock slew and port register skew | 60 ps at TT; 58.8 ps | 27.5 ps; 56.7 ps at SS (`mesh_clk`), 8.8 ps (`hclk`) | run 16, sign-off at d538930 |
| scan chains | 16, one clock each | 15 on `mesh_clk`, 1 on `hclk`; shift simulation of all 16 passes (9,284 bits) | run 16, `scripts/scan_shift.sh` at d538930 |
| netlist against RTL, and against the synthesized netlist | every register equal | the rtl comparison and equivalence pass | run 16, sign-off at d538930 |
| uncontended latency, accept to first flit | <= 6 cycles | 6 on the RTL; the gate-level runs of both netlists pass the same test | bench `+test=latency`, run 16's sign-off at d538930 |
| sustained rate, alternating banks | 100% | 100% | bench `+test=workload`, run 16's sign-off at d538930 |
| burst of misses into full sets (`bench_recall_burst_requests_pct`) | 100% | 100% | bench `+test=recall`, run 16's sign-off at d538930 |
| one-cycle lookup read (SRAM, wire, 8-way compare, hit encode) | one cycle | +354.5 ps at SS on bank 0 (239.8 ps SRAM, 197.4 ps wire, 298.3 ps logic), +525.4 ps on bank 1 | run 16, `scripts/lookup_read.sh` at d538930 |
| placed instances | estimate about 50,000 (`TXN_ENTRIES` 12 to 24); plan corrected at RTL freeze to 61,000 at `TXN_ENTRIES` = 12, within 5% | 60,826 instances with taps and end caps (55,315 standard cells, sign-off's count), with `TXN_ENTRIES` = 12 | run 16, `scripts/check_size.sh` at d538930; the plan's Placed size; runs/txn_entries.rst |
| die area (`die_area_um2`), fixed at RTL freeze | 39,200 um2 (280 by 140 um) | 39,200 um2 | run 16, sign-off at d538930 |
| start utilization | 50% | 52.0% on the 280 by 140 um die (cells 8,511 um2, SRAMs 11,236 um2) | run 16, sign-off at d538930 |
| SLVT share | <= 25% of cells | 9.5% | run 16, `scripts/check_size.sh` at d538930 |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | 0.92% on VSS (6.4 mV), 0.73% on VDD, at 51.8 mW | run 16, sign-off at d538930 |
| withdrawn 256x256 macro | none in any netlist or database | none (floorplan check and sign-off) | run 16, sign-off at d538930 |
| routing | no overflow, no DRC | global route without overflow, 0 detailed-route violations, DRC and LVS pass | run 16, sign-off at d538930 |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.1% lines, 98.6% branches; 27 of 30, 19 of 20 | run 16, sign-off at d538930 |

## Status

Closed: the specification (doc/), the two Murphi models (`make model`), the reference model and the self-checking testbench, the full-size RTL, the constraints for both modes, and the flow from synthesis to GDS with its hand-off views (`make handoff`) and `make signoff`. All twelve bench runs pass on the RTL and on both netlists of run 16, and see every response at the latency that the reference model predicts. Coverage and mutants pass. The clock tree now passes the clocks check, and the scan ports all have buffers. `make ci` passed from a fresh clone with an empty HOME at 3a8ab34 in 22.4 minutes, while a sign-off run shared the machine, and at 8bbdcd3 in 20.1 minutes beside a flow run. Later commits change only documents.

The RTL was frozen at f42e276. Every change since names its reason in its commit message. The outline, 280 by 140 um (39,200 um2, core 1.08 um inside the die), follows from the measured cell and SRAM area at 50% utilization, as the specification derives.

Open, each with its figure and cause in signoff/pending:

- Setup at SS misses by 1.2 ps on one path, from a register of the free clock tree into the registers of a clock gate clocked 186 ps earlier. The repair stage found no cell left on it to move to SLVT. After the tree, clock gates whose registers arrive more than 30 ps before the mean now get delay buffers (755ddb4). Run 17 took run 16's placed block to global route with that change, where the stored route met setup by 36.4 ps and hold by 9.9 ps with no slew miss (runs/17_gate_balance.rst), but it has not been detailed-routed or signed off.
- 11 pins on two nets exceed the slew limit: `_35009_`, an OR3x1 whose load is 90 um away, and `net9703`, a BUFx12 with ten loads. Both drivers are already SLVT. A repair that inserts cells on the routed block (`ECO_REPAIR=2`) stopped with DRT-1231 in run 13, so the repair stage only swaps cells in place.
- The release run on run 16's database failed on those two items. Its hand-off views were read back (runs/16_handoff_readback.rst), and the release waits for a block that signs off.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the bench, coverage and the mutants, the flow through global placement with its checks, the early sign-off on the placed database, and the floorplan and size checks. Other targets:

| target | does |
|---|---|
| `make model` | builds and runs the Murphi models of the protocol and the pipeline (needs Debian's `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each redone only when the contents of its inputs change |
| `make handoff` | GDS, abstract, Liberty for SS and FF (one corner a session), netlist, parasitics, constraints, pin order and scan chains |
| `make handoff-readback` | each hand-off view read once by the tool that takes it, for the run record |
| `make trial-route`, `placement-image`, `floorplan-image`, `layout-image` | congestion estimate, pictures of the placed block (by unit, and labelled for this README) and of the routed block |
| `scripts/xcheck.sh` | four-state reset check in Icarus |
| `scripts/scan_shift.sh` | scan shift simulation of every chain |
| `scripts/check_size.sh` | placed instances and SLVT share of a database |
| `make signoff` | the whole flow, the hand-off views, the full sign-off run and the own checks |

`build/` holds every result and is not committed. `PNR_VARIANT=name` puts a flow run in a folder of its own. The repair stage on the routed block moves the cells of paths under its setup margin to their SLVT twins in place, which leaves every routed wire as it is. `ECO_REPAIR=0` passes the block through unchanged, and `ECO_REPAIR=2` also inserts cells and routes them, which stopped with DRT-1231 in run 13.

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
