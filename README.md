# Martinique-SF snoop filter slice

The snoop filter slice tracks which private L2 caches of a 64-core server processor hold each line of one address-hashed sixty-fourth of memory, for the line's data and its allocation tags. It holds 4,096 directory entries (8 ways by 512 sets, two banks) in eight 256x128 SRAMs, serves one request per cycle from the mesh when requests alternate between the banks, sends snoops and completions within six cycles, and passes the 576-bit mesh data ring through two register stages. The block is `snoop_filter`, in SystemVerilog, implemented on ASAP7 at 850 MHz with OpenROAD-flow-scripts.

![placed layout](runs/06_centre_column.png)

The picture is run 6 in runs/ after placement: the eight SRAMs along the south edge in two banks, the ring stages in the edge columns, and the control logic in the north band.

## Targets and results

Figures are from the run and commit named in each row. The design is not signed off: no run has gone past placement, so the sign-off command has not been run in full.

| target | limit | measured | run, commit |
|---|---|---|---|
| mesh clock, setup at SS in func | 1.176 ns, WNS >= 0 | +40.3 ps at placement (ideal clocks) | run 6 (runs/06_centre_column.rst), f56b2e2 |
| hold at SS and FF, both modes | >= 0 | -63.7 ps after the clock tree (global-route parasitics), 4,910 hold cells | run 7 (runs/07_route.rst), e0904b3 |
| shift mode setup | 10 ns | +319 ps at placement | run 4 (runs/04_ring_buffers.rst), 5363014 |
| scan chains | 16, one clock each | 15 on `mesh_clk`, 1 on `hclk`; shift simulation passes every chain | run 6, `scripts/scan_shift.sh` |
| uncontended latency, accept to first flit | <= 6 cycles | 6 | bench `+test=latency`, 93aca44 |
| sustained rate, alternating banks | 100% | 100% | bench `+test=workload`, 93aca44 |
| one-cycle lookup read (SRAM, wire, 8-way compare, hit encode) | one cycle | held in stage L by construction; path met at placement | run 6 |
| placed instances | about 50,000 (`TXN_ENTRIES` 12 to 24) | 55,520 with `TXN_ENTRIES` = 12, before the clock tree (45,369 synthesized cells) | run 6; runs/txn_entries.rst |
| start utilization | 50% | 49% after placement on the 280 x 140 um outline | run 6 |
| SLVT share | <= 25% of cells | 8.1% | run 6 |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | not measured | |
| withdrawn 256x256 macro | none in any netlist or database | none (flow check) | run 4 |
| routing | no overflow, no DRC | global route without overflow (30 iterations); not routed in detail | run 6 |

## Status

Closed: the specification (doc/), the two Murphi models (`make model`), the reference model and the self-checking testbench (all twelve runs pass on the RTL, on the RTL as Yosys reads it and on the synthesized netlist from random starts), the full-size RTL, the constraints for both modes, and the flow through a routable placement with its own checks and the early sign-off. Line and branch coverage and the mutants check pass (28 of 30 and 19 of 20 mutants caught). `make ci` passed from a clean checkout with an empty HOME in 16 minutes at 56c1127.

The RTL is frozen at f42e276. From there on an RTL change needs a reason from a report, a review or a failing test. The outline, 280 by 140 um (39,200 um2), follows from the measured cell and SRAM area at 50% utilization, as the specification derives.

Runs 6 and 7 were made from the RTL of 6b52661. The frozen RTL adds the update stage's way selection by comparison (a simulation fix with no change of function) and the injection's other-way bit, so the next run rebuilds from synthesis.

Open: detailed routing, fill, GDS and the hand-off views are not complete, and the full sign-off has not run, so extracted timing, IR drop, DRC and LVS are unmeasured. The clock tree is built (run 7) with 4,910 hold cells, and read with the platform's clock wire resistance it leaves bank 0 SRAM inputs 63.7 ps short of hold and setup 38.6 ps short at SS, which the route stage could not repair because its incremental repair stopped with GRT-0228. signoff/pending lists each open item with its figure.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the bench and the mutants, the flow through placement with its checks, the early sign-off on the placed database, and the floorplan check. Other targets:

| target | does |
|---|---|
| `make model` | builds and runs the Murphi models of the protocol and the pipeline (needs Debian's `rumur`) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when its inputs change |
| `make trial-route`, `make placement-image` | congestion estimate and layout picture of the placed database |
| `scripts/xcheck.sh` | four-state reset check in Icarus |
| `scripts/scan_shift.sh` | scan shift simulation of every chain of the placed netlist |
| `scripts/check_size.sh` | placed instances and SLVT share of a database |
| `make signoff` | the whole flow and the full sign-off run |

`build/` holds every result and is not committed. `PNR_VARIANT=name` puts a flow run in a folder of its own.

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and `rumur` from Debian's packages for `make model`. The flow copies the ASAP7 platform into `build/` at run time without the withdrawn `fakeram7_256x256` views.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/, tb/ | reference model and testbench |
| formal/ | Murphi models |
| constraints/ | SDC for `func` and `shift` |
| flow/ | flow settings and scripts by stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/cases/ | inputs that the project's checks must reject |
