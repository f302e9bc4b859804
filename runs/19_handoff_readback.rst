Hand-off views of run 19, read back
===================================

The views of run 19's signed-off database (`build/pnr/handoff/base/` of its clone) were each read once by the tool that consumes them, with `make handoff-readback` run in that clone at 1722477, which writes the views again from `6_final.odb` before reading them. The routed database beside them is `6_final.odb` of the same variant. Times are in ps at the corner named, and the Liberty lists of the cells are the flow's own for SS and FF. The views and the reading took 8 minutes, beside the release run.

Layout and abstract
-------------------

KLayout reads one top cell, with the SRAM and the die that the integration notes give::

    gds: cell fakeram_256x128, 8 instances in snoop_filter
    gds: no cell fakeram7_256x256
    gds: snoop_filter extent (0, 0) to (280, 140), 280 by 140 um

The abstract was read by OpenROAD with the ASAP7 tech LEF, as the one instance of a top netlist, placed at (20, 20) um in a 320 by 180 um die. Every signal pin lies on the edge, layer and position that pin_order.txt gives it, and the supplies are on M9 alone::

    abstract: 1719 signal pins, 1719 on the edge, layer and position of pin_order.txt (1719 lines)
    abstract: supply pin VSS on M9, 14 shapes
    abstract: supply pin VDD on M9, 14 shapes
    abstract: obstruction (0.000 0.000 280.000 140.000) on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9

Note that the obstruction covers the whole block on M8 and M9 too, not only on M1 to M7, because `write_abstract_lef -bloat_occupied_layers` counts the power straps as occupied. The parent can therefore reach the supply pins but route nothing of its own over the block, which agrees with "M8 and M9 carry power only" in the integration notes.

Pin order
---------

The data of flow/pin_order.tcl (pin_order.txt) was read against the routed database::

    pins: 1719 lines of pin_order.txt, 1719 signal ports found of 1719 in the database, 0 off their edge, layer or position
    pins: 16 buses, 0 bits out of order
    pins: 576 ring_in bits, 0 ring_out bits at another height

Timing models
-------------

Each model was read by OpenSTA as the one cell of a top netlist with the same ports, under the func constraints as the hand-off wrote it (no input driver, clocks propagated). The block itself was timed in OpenROAD on `6_final.odb` with the hand-off SPEF and the same constraints. A port counts as timed by the block where it has a finite setup or hold slack, leaving out the clocks, the ports held by case analysis and the 20 inputs that reach no cell (`htrans[0]`, `hwdata[31:13]`)::

    block slow: 1630 ports timed, 1630 with setup, 1623 with hold
    model slow: 2466 arc sets, 1630 ports with an arc, 1630 ports timed in the block, 0 of their checks without an arc
    model slow: 0 ports with an arc that the block does not time

FF reads the same counts. The seven ports with setup and no hold are `mesh_rst_n` and `slice_id`, whose hold is a false path.

The port delays of the block's constraints start at the clock of one register near the mean arrival (`at_mean_arrival`), while in the model's top they start at the clock port. The slacks that the parent will see at the same budgets therefore differ from the block's own by about the block's insertion delay.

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

The port delays of the block were counted from a register at 334.2 (`mesh_clk`) and 168.5 (`hclk`) at SS, and 208.1 and 100.4 at FF, so the model's setup slack is about the block's less that clock arrival. Read from the clock port, `ring_out_data[100]` misses its 650 ps output budget by 103.0 ps at SS through the model, and the model requires a hold of 265.5 after the clock at the port of `req_flit[17]` and 169.4 at `ring_in_data[100]` (SS). The parent's own clock latency to its registers at these ports must cover both, as the integration notes state.

At the outputs the latest data arrives at the same time in both readings (503.6 and 503.3 at `snp_flit[40]`, SS), but the earliest arrives later in the model than in the block: 451.2 against 431.9 at `snp_flit[40]` and 536.8 against 521.4 at `ring_out_data[100]` (SS), and 9.7 ps later at `snp_flit[40]` at FF. In run 16's read-back the two readings agreed within 0.2 ps. The model holds one delay table for each arc, and its earliest arrival is its latest under the 0.95 early and 1.05 late derates of the constraints (503.3 x 0.95 / 1.05 = 455.4 against 451.2, the fall table being 3 ps faster), while the block's earliest path at these ports is 3% to 5% faster than its latest under the same derates. A report of both paths to `snp_flit[40]` on the same database, under the func constraints with their input driver (so 48 ps later throughout), shows the early path falling at the port and the late path rising, and the clock at the output register at 354.4 ps early against 409.6 ps late. With the 0.95 and 1.05 derates taken out, that is still 17 ps apart, because the early analysis also carries faster slews down the nine cells of the tree. The model's one table for each arc agrees with the late analysis and cannot hold that difference. Why run 16's readings agreed has not been found. Run 19's repair moved clock buffers above output registers of the east ring column and the egress to SLVT twins, which run 16 did not have, but whether these two ports lie below them has not been checked. Until it is found, the model's output hold is optimistic by up to 19.3 ps at these ports.

Netlist
-------

Yosys reads 55,413 cells, among them 7,836 `SDFHx1_ASAP7_75t_R`, 4 `DFFASRHQNx1_ASAP7_75t_R` and 8 `fakeram_256x128`. Every member of scan_chains.txt is one of those SDFH cells::

    netlist: 16 chains in scan_chains.txt, lengths 196 to 510, 7836 members, 0 chains whose member count differs from the stated length
    netlist: chains by clock hclk 1, mesh_clk 15
    netlist: 0 members not in the netlist, 0 listed twice, 0 SDFH cells on no chain

Icarus elaborates the netlist with the kit's RVT cell models (the LVT and SLVT cells mapped onto them) and the SRAM model of `scripts/fakeram_256x128_model.v`, with no message besides three "sorry: ifnone" notes from the cell models. The order of each chain is shifted by `scripts/scan_shift.sh` in `make signoff`, and the bench on the gate-level netlist is run by the sign-off command (gate-level runs in `build/signoff/snoop_filter/gatesim/final/`). Neither was repeated here.

Parasitics and constraints
--------------------------

OpenSTA reads the SPEF onto the hand-off netlist at SS::

    Found 644 unannotated drivers.
    Found 0 partially unannotated drivers.

Every routed net is annotated. The 644 drivers without a net are the outputs of the 624 `clkload` cells of the clock tree, which drive nothing, and the 20 unread inputs named above. The func and shift constraints were each read on the netlist without a warning or error, with both clocks defined.

Set and way to macro
--------------------

In the netlist, the way registers of each lookup unit were traced back, through buffers, to the SRAM output bit that loads them. Every way lands as the integration notes state (way 2m in bits 63:0 and way 2m+1 in bits 127:64 of `u_lookup<b>/u_sram<m>/u_macro`)::

    waymap: 1024 way registers traced to their SRAM bit, 0 not at the bit of the stated map
    waymap: u_lookup1/u_sram2 way 4 bits 63:0 (64), way 5 bits 127:64 (64)
    waymap: rtl sf_arbiter.sv: bank = line bit 0 = LA[6], found
    waymap: rtl sf_arbiter.sv: row = line bits 8:1 = LA[14:7], found

The bank and row were found in the RTL (`sf_arbiter.sv`, `snoop_filter.sv`, `sf_lookup.sv`) by the same script. The netlist was not traced for the bank and row.

Not read
--------

The layout was read for its cells and extent only. The abstract was read in a test floorplan, not in the tile, and the Liberty models were timed only at the five named ports beside the block. The compare logic of the hit registers was not traced, because the way registers take the same SRAM bits.
