Snoop filter slice: integration notes
=====================================

The slice is one hardened block, `snoop_filter`, placed once per mesh tile. This document gives what the tile and the chip need to connect it: the views that are handed off, the pin order, the clocks, resets and straps, the set-and-way-to-macro map, and the test connections. The ports and the behaviour at them are in the interface document.

Hand-off views
--------------

============================ ============================================================ =========================================
view                         file (after `make handoff`, in `build/pnr/handoff/<variant>/`) notes
============================ ============================================================ =========================================
layout                       `snoop_filter.gds`                                           M1 to M9, filler cells included
abstract                     `snoop_filter.lef`                                           pins on M4 (west, east) and M5 (north, south), supply pins on M9
timing model                 `snoop_filter_slow.lib`, `snoop_filter_fast.lib`             SS and FF, each written in a session of its own
netlist                      `snoop_filter.v`                                             with scan flip-flops and chains
parasitics                   `snoop_filter.spef`                                          one extraction, read at both corners
constraints                  `snoop_filter.func.sdc`, `snoop_filter.shift.sdc`            as signed off
pin order                    `pin_order.txt`                                              written by flow/pin_order.tcl
scan chains                  `scan_chains.txt`                                            written by flow/scan_stitch.tcl
============================ ============================================================ =========================================

The timing models are written from the func constraints without the input driving cell, because the model otherwise counts the driver into every arc and the parent times its own driver.

Pin order
---------

Pins are placed by flow/pin_order.tcl from the data flow, in bit order within each bus.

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

`mesh_clk` and `hclk` are asynchronous, and the slice synchronizes every crossing itself, so the chip needs no relation between them. `mesh_rst_n` may be asserted asynchronously and must be held low for at least two `mesh_clk` cycles. The router of the tile must be reset by the same signal, because flits in flight are lost on both sides. `hresetn` must be synchronous to `hclk`. `slice_id` must equal the tile's slice number and be stable whenever `mesh_rst_n` is high.

After the mesh reset, the slice spends 256 cycles clearing its directory and then returns 8 credits on each of its receive channels. It starts with no credits on its send channels, so the router must return its queue depth on `snp_credit` and `cmp_credit` after reset. The slice counts those pulses from its synchronized release on. The router must wait at least 16 `mesh_clk` cycles after its own release before its first pulse, and the two releases must lie within 8 cycles of each other.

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

Power
-----

The block's supplies are VDD and VSS on its M9 straps. M8 and M9 carry power only. The slice's static drop is held to 3% per rail with 1.5 mW per SRAM, and the chip's share of the drop adds to it.
