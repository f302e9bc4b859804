Fifth pass
==========

Run 19 is one `make signoff` in a fresh clone of main at 837b77c, with `build/` linked to an empty folder, on
twelve threads. During synthesis the clone was fast-forwarded to 2ec6b82, which changed only the repair stage
(the clock leaf swaps, below), an input of no earlier stage. Its tree stage was that of run 17, which
balances the clock gates against the mean arrival, and the flow reached the sign-off step in 3 h 10 min. That
invocation ended SIGNOFF FAIL. A second `make signoff` in the same clone, fast-forwarded to 1722477, found every
stage up to routing unchanged by its content stamps and redid the repair stage, the final stage, the hand-off
views, the sign-off step and the own checks (see Second invocation).

Run 18, the same `make signoff` at d96671e, was stopped in global routing when its machine was replaced, and
decided nothing.

Flow
----

============================= ============================== =============================
stage                         figure                         time
============================= ============================== =============================
synthesis                     47,733 cells                   2.5 min
placement                     no overflow in global route    6 min
clock tree                    10 clock gates behind delay    18 min
                              buffers, 2 hold buffers
global route and repair       0 overflow, 868,354 um         37 min
detailed route                0 violations after 5           1 h 43 min
                              iterations (22,920 after the
                              first)
repair on the routed block    3 cells to SLVT, 4 clock       5 min, with two extractions
                              buffers swapped
final report, GDS             setup +31.7 ps, hold -4.3 ps   3 min
============================= ============================== =============================

The stored global route read as run 17's had on the same placed block::

    post_global_route: stored route setup -12.0 ps, hold 9.9 ps, 0 slew misses, 0 capacitance misses
    post_global_route: second round setup 36.4 ps, hold 9.9 ps, 0 slew misses, 0 capacitance misses

On the flow's extraction of the routed block, before the repair, setup at SS was -10.5 ps and hold at FF
-9.9 ps. Hold thus lost 19.8 ps from the global route to extraction, against 14.1 ps in run 16. The repair
took setup to +31.7 ps with three SLVT cells. The worst hold path, from `u_regs.u_mesh.entry_data[61]` into
the scan input of `u_arbiter.op_l[39]`, has only RVT cells, so its leaf buffers were swapped::

    eco: clock buffer clkbuf_3_7__f_u_regs.u_mesh.entry_data_clk to BUFx12_ASAP7_75t_R for hold at u_arbiter.op_l[39]$_SDFF_PP0_/SI, -9.9 ps to -6.5 ps
    eco: clock buffer clkbuf_3_4__f_u_arbiter.op_l_clk to BUFx12_ASAP7_75t_SL for hold at u_arbiter.op_l[39]$_SDFF_PP0_/SI, -6.5 ps to -4.3 ps
    eco: fast setup WNS 265.1 ps, hold WNS -4.3 ps

First sign-off
--------------

The sign-off step of the first invocation ended::

    SIGNOFF FAIL snoop_filter (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, record

It had three causes.

- The tree stage of 755ddb4 named each delay buffer ahead of a clock gate and its output net alike
  (`clkdelay_u_lookup0_g_channel_0__u_gate_u_icg_0`). Verilog forbids a net and an instance of one name in a
  module, so Yosys and Icarus rejected the final netlist, and every check that reads it failed (gatesim,
  equiv, rtl, structure, crossings, power, ir). The scan shift check failed on the same error. In the SPEF
  the two map to one name, and 17 nets were read as partly unannotated::

      error final/build: yosys exited with 1: .../layout/final.v:185956: ERROR: Cannot add cell `\clkdelay_u_lookup0_g_channel_0__u_gate_u_icg_0' because a signal with the same name was already created
      fail SS: 17 of 56657 loaded nets have no or partial parasitics (unrouted or open?): clkdelay_u_lookup0_g_channel_0__u_gate_u_icg_0, ...

- 83 of 1,965 port registers of `mesh_clk` lay more than 58.8 ps after the mean arrival at SS. They are the
  output registers of the east ring column (six leaves of 12), the egress credit counters and two head
  registers of the ingress. The tree stage judges them on placement parasitics, and gives a BUFx12 of its own
  only to a port register more than 55 ps late there::

      fail port_skew/func/SS/mesh_clk: 0.068631 ns (at most 0.0588), u_egress.snp_credits_q[0]$_SDFF_PN0_/CLK at 0.4568, mean 0.3882; 83 of 1965 port registers over

- Hold at FF missed by 4.3 ps on the scan input above, in both modes, and signoff/pending still held run 16's
  electrical row, under which nothing failed.

The size, floorplan, four-state reset and lookup read checks passed on the same database::

    placed instances 60916 (fill excluded), planned about 61000 for 6_final.odb
    SLVT cells 5151 of 55405 standard cells, 9.3%
    XCHECK PASS
    LOOKUP PASS
    check_floorplan: all targets met

Fixes
-----

The repair stage (68e5535) now does three more things on the routed block, with no wire moved.

- A net with the name of an instance gets the suffix `_net`, in the extraction before the repair as in the
  repair itself, so that the SPEF and the database agree. The tree stage names the chain nets apart where it
  makes them (fa49d1a), so a new build has none to rename.
- The clock buffers above a port register more than 55 ps from the mean at SS take a faster twin if it is late
  (a slower one if early), the leaf first, while the total distance outside 55 ps falls and timing keeps its
  margins. The clock slew guard of 60 ps reads only register and SRAM clock pins, since a buffer above the
  leaves drives none.
- The hold and setup swaps climb up to three clock buffers above each register, not only the leaf.

Tried on a copy of the routed block with the flow's extraction::

    eco: 95 port registers of mesh_clk more than 55 ps from the mean, 1030.5 ps over in all
    eco: clock buffer clkbuf_4_15__f_mesh_clk_regs to BUFx12_ASAP7_75t_SL, 60 port registers outside, 113.0 ps over in all
    eco: 12 clock buffers moved for the port registers, 2 left outside
    eco: clock buffer clkbuf_0_u_arbiter.op_l_clk to BUFx12_ASAP7_75t_SL for hold at u_arbiter.op_l[39]$_SDFF_PP0_/SI, -0.9 ps to 0.9 ps
    eco: slow setup WNS 30.8 ps, hold WNS 27.0 ps
    eco: fast setup WNS 264.2 ps, hold WNS 0.9 ps

The count of port registers here is the flow's own (every register reached from a port other than the scan
ports), 2,055 against the sign-off's 1,965, and its arrivals read about 2% further from the mean than the
sign-off's.

Second invocation
-----------------

The second `make signoff` ran in the same clone at 1722477, with signoff/pending emptied, and redid only the
stages whose inputs had changed: the extraction and repair, the final stage, the hand-off views, the sign-off
step and the own checks (38 min in all, from 16:31 to 17:09 UTC). The repair read as on the copy. With the chain nets renamed, the
extraction before the repair read setup -11.6 ps at SS and hold -9.8 ps at FF, 1.1 ps and 0.1 ps from the
partly annotated figures of the first invocation::

    eco: 17 nets renamed apart from their instances
    eco: 12 clock buffers moved for the port registers, 2 left outside
    eco: 8 clock buffers moved to another threshold voltage
    extract: 5_4_eco_after slow setup WNS 30.8 TNS 0.0, hold WNS 27.0 TNS 0.0 (ps)
    extract: 5_4_eco_after fast setup WNS 264.2 TNS 0.0, hold WNS 0.9 TNS 0.0 (ps)

Its sign-off step passed every check. The last line of its log and three items of its report.json (item name,
then its text) were::

    SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    hold/func/FF: 0.000872 ns (at least 0), u_regs.u_mesh.entry_data[61]$_SDFF_PP0_/QN to u_arbiter.op_l[39]$_SDFF_PP0_/SI
    port_skew/func/SS/mesh_clk: 0.053327 ns (at most 0.0588), u_ingress.g_head_bank[0].bank_valid_q$_SDFFE_PP0P_/CLK at 0.4414, mean 0.3881; 0 of 1965 port registers over
    slew/func/SS: 0 pins over; worst _67121_/B 0.3022 ns (at most 0.32)

and so did the own checks on the same database::

    SCAN PASS 16 chains, 9284 bits compared
    XCHECK PASS
    placed instances 60916 (fill excluded), planned about 61000 for 6_final.odb
    SLVT cells 5165 of 55405 standard cells, 9.3%
    LOOKUP PASS
    check_floorplan: all targets met

The lookup read has 510.2 ps of slack at SS on bank 0 (239.8 ps in the SRAM, 142.0 ps of wire, 259.5 ps of
logic) and 589.9 ps on bank 1. `--record` wrote runs/signoff.csv.

========================================= ========================= =========================
figure                                    run 16 (d538930)          run 19 (1722477)
========================================= ========================= =========================
setup at SS, func                         -1.2 ps, 1 endpoint       +30.8 ps
hold, worst corner                        +0.9 ps at FF             +0.9 ps at FF
pins over the slew limit at SS            11, worst 424.9 ps        0, worst 302.2 ps
clock slew at TT                          27.5 ps                   28.3 ps
port register skew at SS (mesh_clk)       56.7 ps                   53.3 ps (limit 58.8 ps)
placed instances                          60,826                    60,916
SLVT share                                9.5%                      9.3%
wire length                               764,836 um                764,371 um
power, workload at TT                     51.8 mW                   51.9 mW
IR drop, worst rail                       0.92% (VSS)               0.92% (VSS)
lookup read slack, bank 0 and bank 1      +354.5 ps, +525.4 ps      +510.2 ps, +589.9 ps
detailed route                            3 h 39 min                1 h 43 min
========================================= ========================= =========================

The block is signed off by this run. It was built by two invocations of `make signoff` in one clone, not by
the one invocation that the closure asks for: the first ran every stage from an empty folder and failed at
sign-off, and the second redid the repair and every later stage with the fixes above. A fresh clone of
1722477 would build the same block, since the stages up to routing had the same inputs, but that has not
been run. The head of main also names the chain nets apart in the tree stage (fa49d1a), so a `make signoff`
there rebuilds from the tree stage on, and its block has not been built. The tree stage of fa49d1a, run once on run 19's placed block on twelve threads, wrote the same log as run 19's apart from run times and memory, and a database that differs in the chain net names; the later stages were not run on it.

After the sign-off step, `signoff run signoff/snoop_filter.toml --release` ran once in the same clone on the
same database, beside the read-back of the hand-off views and a `make ci` in another clone::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, levels
