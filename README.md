# Martinique-SF snoop filter slice

The snoop filter slice tracks which private L2 caches of a 64-core server processor hold each line of one address-hashed sixty-fourth of memory, for the line's data and its allocation tags. It holds 4,096 directory entries (8 ways by 512 sets, two banks) in eight 256x128 SRAMs, serves one request per cycle from the mesh when requests alternate between the banks, sends snoops and completions within six cycles, and passes the 576-bit mesh data ring through two register stages. The block is `snoop_filter`, in SystemVerilog, implemented on ASAP7 at 850 MHz with OpenROAD-flow-scripts.

![placed layout](runs/01_first_placement.png)

The picture is the first placement (run 1 in runs/), with the eight SRAMs along the south edge.

## Targets and results

Figures are from the run and commit named in each row. The design is not signed off: no run has gone past placement, so the sign-off command has not been run in full.

| target | limit | measured | run, commit |
|---|---|---|---|
| mesh clock, setup at SS in func | 1.176 ns, WNS >= 0 | +19.4 ps at placement (ideal clocks) | `rtl_timing` final, 12 entries (runs/rtl_timing.rst), RTL of dd7fab3 |
| hold at SS and FF, both modes | >= 0 | not measured (no clock tree yet) | |
| shift mode setup | 10 ns | +319 ps at placement | run 4 (runs/04_ring_buffers.rst), 5363014 |
| uncontended latency, accept to first flit | <= 6 cycles | 6 | bench `+test=latency`, 3e1a574 |
| sustained rate, alternating banks | 100% | 100% | bench `+test=workload`, 3e1a574 |
| one-cycle lookup read (SRAM, wire, 8-way compare, hit encode) | one cycle | held in stage L by construction; path met at placement | `rtl_timing` final |
| placed instances | about 50,000 (`TXN_ENTRIES` 12 to 24) | 54,552 with `TXN_ENTRIES` = 12, before the clock tree | `rtl_timing` final |
| start utilization | 50% | 48.8% at floorplan, 50% after placement | run 4 |
| SLVT share | <= 25% of cells | 7.3% | run 4 |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | not measured | |
| withdrawn 256x256 macro | none in any netlist or database | none (flow check) | run 4 |
| routing | no overflow, no DRC | 44,809 global-route overflow in a trial route | run 4 |

## Status

Closed: the specification (doc/), the two Murphi models (`make model`), the reference model and the self-checking testbench (all twelve runs pass on the RTL and on the RTL as Yosys reads it), the full-size RTL, the constraints for both modes, and the flow through placement with its own checks and the early sign-off. Line and branch coverage passes.

Open: the placement is not yet routable (trial global route overflows around the inner SRAMs of each bank), the clock tree, routing, GDS and the hand-off views are not built, and the full sign-off has not run. signoff/pending lists each open item with its figure.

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
