# Martinique-SF snoop filter slice

The snoop filter slice tracks which private L2 caches of a 64-core server processor hold each line of one address-hashed sixty-fourth of memory, for the line's data and its allocation tags. It holds 4,096 directory entries (8 ways by 512 sets, two banks) in eight 256x128 SRAMs, serves one request per cycle from the mesh when requests alternate between the banks, sends snoops and completions within six cycles, and passes the 576-bit mesh data ring through two register stages. The block is `snoop_filter`, in SystemVerilog, implemented on ASAP7 at 850 MHz with OpenROAD-flow-scripts.

![routed layout](runs/09_first_pass.png)

The picture is run 9 in runs/, routed: the control logic and the ring in the north band, and the eight SRAMs in the south half with the way channels between them.

## Targets and results

The design is not signed off. Run 9 is the first full pass: it is routed without a detailed-route violation, and the whole sign-off on it ended SIGNOFF OPEN at f8c9720: 25 checks pass (among them routing, DRC, LVS, IR drop, power, gate-level simulation of both netlists, crossings, equivalence of the netlists, coverage, mutants and the planted faults), and four stay open with their figures in signoff/pending: setup and hold after extraction, the unbuffered scan enable net, clock skew and slew, and the comparison of the final netlist with the RTL. A first whole run at 869981c had ended SIGNOFF FAIL only on stale pending rows, a bench check before reset had acted and the faults configuration, all fixed before the second. Figures come from the run and commit named in each row. Run 9 was built from commit 87a4dc4 (RTL of 7508083) through the clock tree and routed and finished with the flow of 1163220. The sign-off figures are from `signoff run` at 869981c on that database, confirmed by the second whole run at f8c9720.

| target | limit | measured | run, commit |
|---|---|---|---|
| mesh clock, setup at SS in func | 1.176 ns, WNS >= 0 | -494.5 ps after extraction (1,866 endpoints), on an entry read path | run 9, sign-off at 869981c |
| hold at SS and FF, both modes | >= 0 | -124.0 ps at FF in func, -190.4 ps at SS in shift | run 9, sign-off at 869981c |
| slew and capacitance | Liberty limits | 8,593 pins over at SS, nearly all on the unbuffered `scan_en` net | run 9, sign-off at 869981c |
| scan chains | 16, one clock each | 15 on `mesh_clk`, 1 on `hclk`, each clock gate's flops kept together | run 9, `scripts/scan_shift.sh` |
| uncontended latency, accept to first flit | <= 6 cycles | 6 | bench `+test=latency`, 7850877 |
| sustained rate, alternating banks | 100% | 100%, and 100% for a burst of misses into full sets | bench `+test=workload`, `+test=recall`, 7850877 |
| one-cycle lookup read (SRAM, wire, 8-way compare, hit encode) | one cycle | held in stage L by construction; not the worst path after extraction | run 9 |
| placed instances | about 50,000 (`TXN_ENTRIES` 12 to 24) | 56,492 placed, 59,578 after the clock tree, with `TXN_ENTRIES` = 12 | run 9; runs/txn_entries.rst |
| start utilization | 50% | 50.9% on the 280 by 140 um die (cells 8,086 um2, SRAMs 11,236 um2) | run 9, sign-off at 869981c |
| SLVT share | <= 25% of cells | 6.8% placed, 6.9% after the tree | run 9 |
| static IR drop per rail, 1.5 mW per SRAM | <= 3% | 0.73% (5.1 mV) at 50.9 mW, fed over the 14 M9 supply pins of each rail | run 9, sign-off at 869981c |
| withdrawn 256x256 macro | none in any netlist or database | none (flow check and sign-off) | run 9 |
| routing | no overflow, no DRC | global route without overflow, 0 detailed-route violations | run 9 |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.1% lines, 98.6% branches; 28 of 30, 19 of 20 | CI at 7850877 |

## Status

Closed: the specification (doc/), the two Murphi models (`make model`), the reference model and the self-checking testbench, the full-size RTL, the constraints for both modes, and the flow from synthesis to GDS with its hand-off views (`make handoff`). A third design review's six cases each have a directed test, and three of them led to changes in the specification and the RTL (doc/design_review.rst, DR-30 to DR-32): a recall pool as large as the request table, six-bit transaction ids, credits counted during the directory initialization, and the reset rules for the router and the caches. All twelve bench runs pass on the RTL, and coverage and mutants pass. `make ci` passed from a fresh clone with an empty HOME at 0d93050 in 20.5 minutes, beside other sign-off checks on the same machine.

The RTL was frozen at f42e276. The changes since (7508083 and the commits before it) come from the third design review, each named in its commit message. The outline, 280 by 140 um (39,200 um2, core 1.08 um inside the die), follows from the measured cell and SRAM area at 50% utilization, as the specification derives.

Open, each with its figure in signoff/pending and its cause in runs/09_first_pass.rst:

- Setup at SS misses by 494.5 ps on the entry read path, which selects one way of eight and crosses the block to the register band in one cycle. A register stage in that path is the RTL change this report calls for.
- Hold misses by up to 124 ps at FF in func and 190 ps in shift. The clock tree leaves some clock gates at the end of long unbuffered wires (176 ps on one), which the tree stage's M5 estimate priced low.
- `scan_en` drives every scan flip-flop without a buffer tree, because the flow repairs with `scan_en` held by case analysis, so 8,593 pins exceed the slew limit.
- The repair stage on the routed block stops with GRT-0703 in its incremental global route, so by default the routed block passes through unrepaired.
- The placed instance count (59,578 after the tree) is above the estimate of 50,000 at every legal `TXN_ENTRIES`.
- `make signoff` has not been run from one clean checkout in one invocation. Run 9 was built stage by stage in separate checkouts of the commits named above, with the route stage restarted once on more threads.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the bench, coverage and the mutants, the flow through global placement with its checks, the early sign-off on the placed database, and the floorplan and size checks. Other targets:

| target | does |
|---|---|
| `make model` | builds and runs the Murphi models of the protocol and the pipeline (needs Debian's `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each redone only when the contents of its inputs change |
| `make handoff` | GDS, abstract, Liberty for SS and FF (one corner a session), netlist, parasitics, constraints, pin order and scan chains |
| `make trial-route`, `placement-image`, `layout-image` | congestion estimate and pictures of the placed and the routed block |
| `scripts/xcheck.sh` | four-state reset check in Icarus |
| `scripts/scan_shift.sh` | scan shift simulation of every chain |
| `scripts/check_size.sh` | placed instances and SLVT share of a database |
| `make signoff` | the whole flow, the hand-off views, the full sign-off run and the own checks |

`build/` holds every result and is not committed. `PNR_VARIANT=name` puts a flow run in a folder of its own, and `ECO_REPAIR=1` runs the repair on the routed block.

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
