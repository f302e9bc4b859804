Hand-off views of run 20, read back
===================================

The views of run 20's signed-off database (`build/pnr/handoff/base/` of its clone) were each read once by the
tool that consumes them. `make handoff-readback` ran in that clone at 03ccac2 after the sign-off step, writing
the views again from `6_final.odb` before reading them, and `scripts/handoff_readback.sh` of 30a8c52, which adds
the comparison of every port below, then read the same views once more. Both readings agree wherever they
overlap. Times are in ps at the corner named, with the flow's own Liberty lists for SS and FF. The layout,
abstract, pin order, netlist, parasitics, constraints and map read exactly as run 19's
(runs/19_handoff_readback.rst), whose block has the same placement, routing and timing.

Layout, abstract and pin order
------------------------------

::

    gds: cell fakeram_256x128, 8 instances in snoop_filter
    gds: no cell fakeram7_256x256
    gds: snoop_filter extent (0, 0) to (280, 140), 280 by 140 um
    abstract: 1719 signal pins, 1719 on the edge, layer and position of pin_order.txt (1719 lines)
    abstract: supply pin VSS on M9, 14 shapes
    abstract: supply pin VDD on M9, 14 shapes
    abstract: obstruction (0.000 0.000 280.000 140.000) on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9
    pins: 1719 lines of pin_order.txt, 1719 signal ports found of 1719 in the database, 0 off their edge, layer or position
    pins: 16 buses, 0 bits out of order
    pins: 576 ring_in bits, 0 ring_out bits at another height

The abstract was read by OpenROAD as the one instance of a top netlist in a 320 by 180 um die. The obstruction
covers M8 and M9 as well as M1 to M7, because `write_abstract_lef -bloat_occupied_layers` counts the power
straps as occupied, so the parent reaches the supply pins and routes nothing of its own over the block.

Timing models at the named ports
--------------------------------

Each model was read by OpenSTA as the one cell of a top netlist under the func constraints as the hand-off
wrote them (no input driver, clocks propagated). The block was timed in OpenROAD on `6_final.odb` with the
hand-off SPEF and the same constraints. Every port that the block times has an arc, and no arc belongs to a
port that the block does not time::

    block slow: 1630 ports timed, 1630 with setup, 1623 with hold
    model slow: 2466 arc sets, 1630 ports with an arc, 1630 ports timed in the block, 0 of their checks without an arc
    model slow: 0 ports with an arc that the block does not time

FF reads the same counts. The seven ports with setup and no hold are `mesh_rst_n` and `slice_id`. The block's
port delays count from a register near the mean arrival, the model's from the clock port, so the slacks differ
by about the insertion delay:

==================== ====== ============ ============ =========== ===========
port                 corner block setup  model setup  block hold  model hold
==================== ====== ============ ============ =========== ===========
`req_flit[17]`       SS     224.4        603.5        14.5        -265.5
`snp_flit[40]`       SS     512.8        167.7        123.8       443.2
`ring_in_data[100]`  SS     199.0        572.9        104.5       -169.4
`ring_out_data[100]` SS     241.4        -103.0       213.3       528.8
`haddr[3]`           SS     1314.2       1528.9       58.1        -86.1
`req_flit[17]`       FF     414.9        665.7        21.5        -169.0
`snp_flit[40]`       FF     611.2        379.7        43.0        255.2
`ring_in_data[100]`  FF     330.6        577.9        64.6        -123.1
`ring_out_data[100]` FF     386.5        155.6        84.3        294.8
`haddr[3]`           FF     1591.7       1715.3       20.6        -64.9
==================== ====== ============ ============ =========== ===========

The registers that the read-back's port delays count from arrive at a mean of 334.2 (`mesh_clk`) and 168.5
(`hclk`) at SS, and 208.1 and 100.4 at FF, below the sign-off's 388.1, 192.3, 227.9 and 110.6. The difference
is the BUFx2 driving cell that the constraints put on every input, the clock ports among them, and that the
views leave out. `mean_clock_arrival` of the sign-off command's SDC procedures (`/opt/signoff/sdc.tcl`), read in OpenROAD sessions of their
own on run 20's database and hand-off SPEF under the func constraints with and without that driver (outside
the read-back script), gives the sign-off's figures and the read-back's:

========== ====== =========== ==============
clock      corner with driver without driver
========== ====== =========== ==============
`mesh_clk` SS     388.1       334.2
`mesh_clk` FF     227.9       208.1
`hclk`     SS     192.3       168.5
`hclk`     FF     110.6       100.4
========== ====== =========== ==============

Timing models at every port
---------------------------

The new reading times every port that the block times from its clock port in both the block and the model,
with the inputs' delays set to 0 in both, and lists the model's figure less the block's. It reads the block
once with the derates of the constraints and once without them (nominal)::

    ports slow: against the block, 798 outputs, model less block: earliest arrival 9.9 (hreadyout) to 21.1 (snp_flit[97]), latest arrival -2.4 (ring_out_data[214]) to -0.1 (cmp_flit[8])
    ports slow: against the block, 825 inputs, model less block: setup slack 21.7 (hwdata[5]) to 43.8 (srsp_flit[30]), hold slack 13.4 (hwrite) to 37.5 (srsp_flit[30])
    ports slow: against the nominal, 825 inputs, model less block: setup slack 0.0 (cmp_credit) to 0.0 (cmp_credit), hold slack 0.0 (cmp_credit) to 0.0 (cmp_credit)
    ports fast: against the block, 798 outputs, model less block: earliest arrival 4.4 (hreadyout) to 10.5 (ring_out_data[456]), latest arrival -2.9 (ring_out_data[322]) to -0.1 (ring_out_data[14])
    ports fast: against the block, 825 inputs, model less block: setup slack 11.6 (hwdata[5]) to 22.7 (srsp_flit[30]), hold slack 7.9 (haddr[3]) to 20.6 (srsp_flit[30])
    ports fast: against the nominal, 825 inputs, model less block: setup slack 0.0 (cmp_credit) to 0.1 (ring_in_data[106]), hold slack 0.0 (cmp_credit) to 0.0 (cmp_credit)

The inputs of the model agree with the block without derates to 0.1 ps, so `write_timing_model` writes the
block's nominal timing and leaves out the 5% early and late derates of the constraints (10% on the SRAM). At the
outputs the model's arcs are cell delays in the parent, where the parent's own derates apply, and the latest
arrival then comes within 2.9 ps of the block's. The model's setup and hold arcs at the inputs are timing
checks, which those derates do not touch, so the model is optimistic at every input by the derates of the
block's own paths behind it: up to 43.8 ps of setup and 37.5 ps of hold at SS, and 22.7 ps and 20.6 ps at FF.

At the outputs the earliest arrival comes 4.4 to 21.1 ps later in the model than in the block, so the model's
output hold is optimistic by that much. The block's early analysis takes the lower end of each Liberty pin's
capacitance range (`rise_capacitance_range (0.869184, 1.1617)` on the input of BUFx12_ASAP7_75t_L at SS, for
example), and its late analysis the upper end, while the model keeps one table for each arc, from the late
analysis without its derates. A report of the two paths to `snp_flit[40]` in OpenROAD on run 19's database, whose timing equals run 20's,
with the derates at 1.0 (outside the read-back script), shows the loads falling (12.8 to 12.2 fF on the clock port, 9.7 to 8.1 fF on a leaf) and the output register
clocked 15.2 ps earlier in the early analysis (322.3 against 337.5 ps). Run 16's read-back, whose five named
ports agreed within 0.2 ps, was not repeated, and why it agreed is not known.

Netlist, parasitics and constraints
-----------------------------------

::

    netlist: 16 chains in scan_chains.txt, lengths 196 to 510, 7836 members, 0 chains whose member count differs from the stated length
    netlist: chains by clock hclk 1, mesh_clk 15
    netlist: 0 members not in the netlist, 0 listed twice, 0 SDFH cells on no chain
    netlist: Icarus elaborated snoop_filter, 0 messages besides 3 'sorry: ifnone' notes of the cell models
    Found 644 unannotated drivers.
    Found 0 partially unannotated drivers.
    constraints: func, 0 warnings and errors
    constraints: shift, 0 warnings and errors

Yosys reads 55,413 cells, 7,836 of them `SDFHx1_ASAP7_75t_R`, 4 `DFFASRHQNx1_ASAP7_75t_R` and 8
`fakeram_256x128`. The 644 drivers without parasitics are the outputs of the 624 `clkload` cells of the clock
tree, which drive nothing, and the 20 inputs that reach no cell (`htrans[0]`, `hwdata[31:13]`). The scan shift
of every chain and the bench on the gate-level netlist ran in `make signoff` (runs/20_single_invocation.rst),
not here.

Set and way to macro
--------------------

::

    waymap: 1024 way registers traced to their SRAM bit, 0 not at the bit of the stated map
    waymap: rtl sf_arbiter.sv: bank = line bit 0 = LA[6], found
    waymap: rtl sf_arbiter.sv: row = line bits 8:1 = LA[14:7], found

Not read
--------

The layout was read for its cells and extent only, and the abstract in a test floorplan, not in the tile. The
bank and row of the map were found in the RTL, not traced in the netlist.
