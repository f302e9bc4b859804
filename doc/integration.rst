Snoop filter slice: integration notes
=====================================

The slice is one hardened block, `snoop_filter`, placed once per mesh tile. This document gives what the tile and the chip need to connect it: the views that are handed off, the pin order, the clocks, resets and straps, the set-and-way-to-macro map, the test connections and the supplies. The ports and the behaviour at them are in the interface document. The figures are release 1.3's, from run 42, one `make signoff` from a fresh clone (runs/42_fresh_clone_release_1_3.rst), unless a paragraph names release 1.0's run 20 or its read-back. Release 1.3 keeps release 1.0's outline, ports, pin order and supplies.

Hand-off views
--------------

==================== ================================================================ ================================================================
view                 file (after `make handoff`, in `build/pnr/handoff/<variant>/`)   notes
==================== ================================================================ ================================================================
layout               `snoop_filter.gds`                                               M1 to M9, filler cells included
abstract             `snoop_filter.lef`                                               pins on M4 (west, east) and M5 (north, south), supply pins on M9
timing models        `snoop_filter_slow_late.lib`, `snoop_filter_slow_early.lib`,     late and early at SS and FF, with the block's own derates
                     `snoop_filter_fast_late.lib`, `snoop_filter_fast_early.lib`
netlist              `snoop_filter.v`                                                 with scan flip-flops and chains
parasitics           `snoop_filter.spef`                                              one extraction, read at both corners
constraints          `snoop_filter.func.slow.sdc`, `snoop_filter.func.fast.sdc`,      each mode at SS and FF, with nothing else to source
                     `snoop_filter.shift.slow.sdc`, `snoop_filter.shift.fast.sdc`
pin order            `pin_order.txt`                                                  written by flow/pin_order.tcl
scan chains          `scan_chains.txt`                                                written by flow/scan_stitch.tcl
==================== ================================================================ ================================================================

At each corner the parent reads the late model for its max analysis and the early model for its min analysis, for example `read_liberty -max snoop_filter_slow_late.lib` and `read_liberty -min snoop_filter_slow_early.lib`. Both models hold the same setup and hold checks. The late model's output delays give the block's latest arrival and the early model's its earliest. Each arc already contains the block's own variation (5% early and late on its cells and nets, 10% on the SRAMs), so the parent's derates must stay off the model cell, and must apply to everything else as usual, the nets to the block's pins and the clock tree up to its clock ports among them. After its global derates the parent therefore sets `set_timing_derate -cell_delay -early 1.0` and `set_timing_derate -cell_delay -late 1.0` on `[get_lib_cells snoop_filter_*/snoop_filter]`, and puts no `-cell_check` derate on it. The models count every arc from the block's clock port without a driver there, since the parent times its own clock driver. The output tables are indexed by the parent's load.

`mesh_rst_n` and `slice_id` have setup checks only. They reproduce the block's bound of one mesh period when the parent times them as the block does (`set_max_delay 1176 -ignore_clock_latency` from the port, and no hold check), and mean nothing otherwise.

Each constraint view is the block's own constraints for one mode at one corner, with the register that the port budgets count from written out, the driving cell (BUFx2) and the load (4 fF) of the sign-off, and nothing else to source. Times are in ps and loads in fF. The register differs between the corners, so each view serves its own corner only. The shift views count from the mean over all registers of a clock, the gated ones included. OpenSTA gives a kit clock gate no clock edge while `scan_en` holds its SE at 1, because the kit's Liberty makes the gate's clock arc conditional on `ENA + !ENA * SE`. The sign-off reads copies of the three SEQ libraries of each corner whose ten clock gate arcs drop that condition, and so do the hand-off stage and the read-back. A parent that times shift must do the same, or the gated registers lose their clock and the budgets count from another register.

Run 42's views are in `build/pnr/handoff/base/`. Each was read back once by the tool that consumes it (`scripts/handoff_readback.sh`, which `make handoff-readback` runs, runs/42_fresh_clone_release_1_3.rst). All 1,719 signal pins of the abstract lie at the edge, layer and position of pin_order.txt, each scan flip-flop of the netlist is on one chain of scan_chains.txt and on no other, and all 1,024 way registers trace to the SRAM bit that the map below gives. The SPEF annotates all routed nets, and all four constraint views read without a warning.

Pin order
---------

Pins are placed by flow/pin_order.tcl from the data flow, in bit order within each bus. pin_order.txt gives each signal pin with its edge, layer, index along the edge and position in um (576 pins on the west and east edges each, 440 on the north edge and 127 on the south edge).

====== ====== ==================================================================================
edge   layer  pins, in order along the edge
====== ====== ==================================================================================
west   M4     `ring_in_data[0]` to `[511]`, then `ring_in_side[0]` to `[63]`, from y = 86 um to 138 um
east   M4     `ring_out_data` and `ring_out_side` in the same order, each bit at the height of its `ring_in` bit
north  M5     west of centre: `req_valid`, `req_flit`, `req_credit`, `srsp_valid`, `srsp_flit`, `srsp_credit`. East of centre: `snp_valid`, `snp_flit`, `snp_credit`, `cmp_valid`, `cmp_flit`, `cmp_credit`
south  M5     scan inputs, `scan_en`, `scan_mode`, `mesh_rst_n`, `mesh_clk`, `slice_id`, then `hclk`, `hresetn`, AHB-Lite, `err_irq` and `scan_out`
====== ====== ==================================================================================

Because each `ring_in` bit and its `ring_out` bit are at the same height, slices abut east to west without a jog in the ring. The router of the tile sits north of the slice.

Clocks, resets and straps
-------------------------

`mesh_clk` and `hclk` are asynchronous, and the slice synchronizes every crossing itself, so the chip needs no relation between them. Each clock port feeds a propagated tree inside the block. The parent sees the following insertion delay (the mean clock arrival over the block's registers, 7,659 on `mesh_clk` and 201 on `hclk`) and skew (latest less earliest arrival) at each port, in ps. They were read on run 42's final database with its extraction, one corner to a session, with the sign-off's procedure for clock arrivals, and the means agree with the sign-off's within 0.1 ps. They include the BUFx2 driving cell that the block's constraints put on every input, the clock ports among them. Driven by the parent's tree instead, without that cell, the mean arrival is 362.7 ps at SS and 228.8 ps at FF on `mesh_clk`, and 170.0 ps and 101.0 ps on `hclk` (run 42's read-back), and the timing models, which are written without that driver, count from there.

========== ====== ========= ======== ======== ====== ==========================
clock      corner insertion earliest latest   skew   port registers from mean
========== ====== ========= ======== ======== ====== ==========================
`mesh_clk` SS     415.4     244.9    468.0    223.1  56.8 (limit 58.8)
`mesh_clk` FF     247.6     147.9    287.8    139.9  40.1 (limit 58.8)
`hclk`     SS     195.4     187.5    201.7    14.2   7.9 (limit 200)
`hclk`     FF     111.9     103.4    118.9    15.5   8.5 (limit 200)
========== ====== ========= ======== ======== ====== ==========================

The last column is the largest distance from the mean of the registers that drive or capture a port (1,965 on `mesh_clk` and 182 on `hclk`), measured from the mean of all registers. The limit is 5% of the period, and every port register is within it in run 42's sign-off. The nearest to the limit is `u_regs.u_mesh.event_q[6]`, 56.8 ps before the mean at SS. The repair on the routed block moved 39 clock buffers above port registers more than 55 ps from the mean to faster twins, and left 154 registers outside that window of its own, all within the limit (runs/41_local_repair.rst).

The port budgets (470 ps on the mesh channels, 650 ps on the ring, 2.0 ns on AHB-Lite and `err_irq`, each against its clock) count from the clock at a register of the block near the mean arrival, not from the clock port. The parent must therefore treat each clock port of the block as a clock sink with the insertion delay above inside it, and balance its tree so that its own registers at the block's ports are clocked at the same time as the block's registers. The budgets then hold as they stand. The Liberty models time their arcs from the clock port, so if the parent clocks the port together with its own registers, the outputs of the block lose about the insertion delay of setup and the inputs as much of hold. In run 20's read-back at SS, `ring_out_data[100]` missed setup by 103.0 ps through the model against 241.4 ps of slack in the block, and `req_flit[17]` and `ring_in_data[100]` needed a hold of 265.5 ps and 169.4 ps after the clock at the port, which the parent's own clock latency must cover.

`mesh_rst_n` and `slice_id` have no port budget. Inside the block they are bounded to one mesh period (1.176 ns) from their pins and have no hold check, so the parent times them as asynchronous inputs.

`mesh_rst_n` may be asserted asynchronously and must be held low for at least two `mesh_clk` cycles. `hclk` may stop between AHB transfers while `mesh_rst_n` is high; the mesh domain keeps serving requests. The router of the tile must be reset by the same signal, because flits in flight are lost on both sides. `hresetn` must be synchronous to `hclk`. `slice_id` must equal the tile's slice number and be stable whenever `mesh_rst_n` is high.

After the mesh reset, the slice spends 256 cycles clearing its directory and then returns 8 credits on each of its receive channels, from the cycle that Resets in the interface document gives. It starts with no credits on its send channels, so the router must return its queue depth on `snp_credit` and `cmp_credit` after reset. The slice counts those pulses from its synchronized release on. The router must wait at least 16 `mesh_clk` cycles after its own release before its first pulse, and the two releases must lie within 8 cycles of each other.

The cleared directory knows of no cached line, so `mesh_rst_n` may only be asserted together with a reset that invalidates every L2 cache that can hold a line of the slice and empties every mesh router. On this chip that is the mesh-wide reset, never a reset of one tile.

Set and way to macro
--------------------

Bank b holds the sets with LA[6] = b. SRAM m of bank b (`u_lookup<b>/u_sram<m>/u_macro`) holds ways 2m and 2m+1 of every set of the bank in row LA[14:7], way 2m in bits 63:0 and way 2m+1 in bits 127:64.

====== ===== ====================== ========
bank   SRAM  instance               ways
====== ===== ====================== ========
0      0     `u_lookup0/u_sram0`    0, 1
0      1     `u_lookup0/u_sram1`    2, 3
0      2     `u_lookup0/u_sram2`    4, 5
0      3     `u_lookup0/u_sram3`    6, 7
1      0     `u_lookup1/u_sram0`    0, 1
1      1     `u_lookup1/u_sram1`    2, 3
1      2     `u_lookup1/u_sram2`    4, 5
1      3     `u_lookup1/u_sram3`    6, 7
====== ===== ====================== ========

Bank 0 lies in the west half of the block and bank 1 in the east half, each as two facing pairs along the south edge.

Test
----

In scan shift, `scan_mode` and `scan_en` are 1 and both clocks run at 10 ns from the tester. Chains 0 to 14 are on `mesh_clk` and chain 15 on `hclk`. The scan flip-flops have only an inverting output, so a chain inverts at every flip-flop, and scan_chains.txt gives each chain's length and order. While `scan_mode` is 0, `scan_out` is 0.

Chain n runs from `scan_in[n]` to `scan_out[n]`, and every pin of the chains, `scan_en` and `scan_mode` is on the south edge. Run 42's chains hold 7,848 flip-flops. The four flip-flops of the two reset synchronizers are not scanned.

================================== ========== ===========
chains                             clock      flip-flops
================================== ========== ===========
0                                  `mesh_clk` 509
1 to 14                            `mesh_clk` 510 each
15                                 `hclk`     199
================================== ========== ===========

In shift, the scan ports have 2.0 ns budgets against the clock of their chain (`hclk` for `scan_in[15]` and `scan_out[15]`, `mesh_clk` for the others, `scan_en` and `scan_mode`), counted from the mean arrival as in functional mode. The insertion delays are those of the clock table, and the port registers of `mesh_clk` lie at most 57.0 ps from the mean at SS against 500 ps (run 42). `scan_mode` also bypasses each reset synchronizer to its port. Outside the tester the chip must hold `scan_mode` at 0. `scan_en` and `scan_in` may then take any value, because the block gates `scan_en` with `scan_mode` before it reaches a scan flip-flop or a clock gate, and no scan flip-flop takes `scan_in` while its scan enable is low. The functional constraints hold `scan_mode`, `scan_en` and `scan_in` at 0, which times nothing differently from any other value of the last two.

Corrected-error interrupt mask
------------------------------

Release 1.1 added one register bit, `CTRL[1]` (`CE_IRQ_MASK`), by an ECO on release 1.0's routed block, and release 1.3 has it in its RTL, as the interface document describes. The rest of this section is release 1.1's. No port, pin position, clock, budget or supply changed, and the abstract's outline and pins, the pin order and the set-and-way-to-macro map are release 1.0's. Its views are built by `make signoff` at f48f579 (or `make eco-handoff`) in `build/pnr/handoff/eco/`, and its figures are release 1.0's (run 20) except where this section gives others.

========== ============== ======= ========== ===== ==================================================================
bit        name           clock   access     reset function
========== ============== ======= ========== ===== ==================================================================
`CTRL[0]`  `IRQ_EN`       `hclk`  read-write 0     `err_irq` enable, as in release 1.0
`CTRL[1]`  `CE_IRQ_MASK`  `hclk`  read-write 0     corrected errors raise no interrupt; reset by `hresetn` only and
                                                   kept through a mesh reset
========== ============== ======= ========== ===== ==================================================================

With the bit at 0, the slice raises `err_irq` as release 1.0 does, so firmware that writes `CTRL` as 0 or 1 needs no change. With it at 1, a corrected ECC error is counted in `ERR_COUNT` and sets `ERR_FLAGS.CE` and `STATUS.ERR_PENDING`, but raises no interrupt. `ERR_FIRST` gives the errors of flags 1 to 7 precedence over a corrected error, so a handler woken by an uncorrectable error reads that error's location even when a masked corrected error came first. Release 1.1's interface document, which `make eco-source` writes to build/eco/source/doc/, gives in its section Error interrupt the rule and the number of `hclk` cycles that `err_irq` takes to follow a flag, a clear and a write of the mask.

The ECO adds four scan flip-flops: `u_regs.u_mesh.err_action` on `mesh_clk` in chain 7, and the mask and the two stages of the new synchronizer `u_regs.u_sync_err_action` on `hclk` in chain 15. Chain 7 then holds 510 flip-flops and chain 15 holds 199, 7,840 in all. The synchronizer's first stage lies inside chain 15, never at its end, and the order of every chain is in the release's scan_chains.txt.

Power
-----

The block's supplies are VDD and VSS on its M9 straps. M8 and M9 carry power only. Each supply pin of the abstract is 14 vertical M9 straps, 1.6 um wide at a 20 um pitch and running from y = 1.07 um to 138.79 um.

====== ====== ================================================
pin    use    strap left edges
====== ====== ================================================
`VDD`  power  x = 7.88 um, then every 20 um up to 267.88 um
`VSS`  ground x = 4.28 um, then every 20 um up to 264.28 um
====== ====== ================================================

The abstract obstructs the whole block on M1 to M9, so the parent connects to the straps and routes nothing of its own over the block.

The static drop is held to 3% of 0.7 V per rail, from the chip's supply to the block's cells, and the chip's drop to the M9 straps adds to the block's own. Run 42's sign-off measured the block's own drop with ideal supplies on the straps, and it leaves the rest of the 3% to the chip.

====== =================== ===================
rail   block (run 42)      left to the chip
====== =================== ===================
VDD    0.74% (5.20 mV)     2.26% (15.8 mV)
VSS    0.82% (5.77 mV)     2.18% (15.2 mV)
====== =================== ===================

The block's figures are at the power below, in which each SRAM is charged 1.5 mW (`power.macro_mw` of signoff/snoop_filter.limits.toml) on top of the 2.47 mW of its Liberty view at the workload, 3.97 mW in all.

Run 42's power was taken at the sign-off corner (TT, func mode, 0.7 V) from the activity of the `test=workload` bench run (3,196.4 ns, 163.4 nJ) with `mesh_clk` at 1.176 ns and `hclk` at 4 ns.

=============== ========
group           mW
=============== ========
SRAMs           31.77
combinational   9.51
sequential      5.01
clock tree      4.83
total           51.12
=============== ========

Of the total, 1.12 mW is leakage. The activity comes from a simulation without cell delays, so glitch power is left out.

Sign-off and estimates
----------------------

Run 42's sign-off passed every check in both modes at SS, TT and FF, with hold met by 5.6 ps at FF and setup by 20.3 ps at SS. Its goals check is open on the sustained request rate, which the README gives.

The timing models are estimates, and the sign-off does not read them. The arcs through an SRAM rest on the SRAM's typical-only timing view, which is timed with a 10% derate, and the same holds for the slack of any path through an SRAM. The SRAM power is only what its Liberty view and the 1.5 mW added to it give, so the power and the IR drop are estimates too.

Run 21 read the models back against the block at every port that the block times, at both corners and both ends, with the parent's derates off the model cell as above. No check or arrival of the models differed from the block's by more than 0.1 ps (runs/21_corrected_views.rst). The correction is exact with no input driver and 4 fF on each output. Release 1.0.1's output tables follow the writer's load dependence away from 4 fF, scaled by the block's derate. That dependence leaves out the resistance of the wire from the output buffer to the pin, so a port with a long wire there arrives later in the block than in the model as the load grows. Read back at 2 and 16 fF on run 25, which rebuilt release 1.0's database, release 1.0.1's models were up to 7.0 ps early at SS and 8.7 ps at FF at 16 fF (`ring_out_data[322]`, 1.19 kohm from its BUFx16f to the pin), and the earliest arrival up to 1.3 ps late at 2 fF. A parent that uses release 1.0.1's models at a load other than 4 fF must widen both output ends by 0.75 ps per fF of difference, the worst rate seen. Release 1.0.2's models come from the hand-off stage that fits each output table to the block at 4 and 24 fF. Its models of the same database were within 0.8 ps of the block at 2 and 16 fF at both corners and both ends (runs/25_fresh_clone_both_releases.rst). Loads above 24 fF were not compared. Each constraint view, read alone on the netlist and SPEF, gave the worst setup and hold of its mode and corner and the slack at the read-back's named ports exactly as the project's constraints on the database, which are the sign-off's figures.

Run 42 read release 1.3's models back in the same way. At both corners and both ends they were within 0.1 ps of the block at 4 fF, 0.3 ps at 2 fF and 0.6 ps at 16 fF, and each constraint view gave the project's figures (runs/42_fresh_clone_release_1_3.rst).

The abstract was read in a trial floorplan rather than in the tile.
