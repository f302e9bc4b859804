Repair on run 40's routed block, sign-off and local repair
============================================================

Run 41 takes run 40's routed block (`5_route.odb`, flow of 1ee1276) through the repair on the routed block, the
final report, the hand-off views, the sign-off and the own checks, twice: first with the in-place repair alone
at 888d355, then with the local repair of fbab941 added. Both ran on twelve threads in run 40's build folder.

The stop of run 40
------------------

The in-place repair (`flow/eco.tcl`) was started again by its own command on the same database, extraction and
scripts, and ran to the end in 8.5 minutes. The stop in run 40 was not in the extraction reader: its stack ends in
the timing engine's worker threads, where an input delay with a reference pin is seeded::

    10# sta::dbNetwork::vertexId(sta::Pin const*) const
    12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)
    16# sta::DispatchQueue::dispatch_thread_handler(unsigned long)

Every port budget of the constraints counts from a reference pin (the register nearest the mean clock
arrival). A scratch session that timed the block after each step of the script, on the same inputs, did not stop
either, nor did the eight scratch sessions of this run that read the same extraction. The cause is taken to be a
race in the tool's threaded arrival search, seen once. No change was made for it, and it was not reported
further.

The in-place repair found no setup path under its 5 ps margin, moved 4 drivers to SLVT for slew, 2 cells to
slower twins for hold, and 39 clock buffers for port registers more than 55 ps from the mean::

    eco: 17 pins over their slew limit after 4 drivers moved to SLVT
    eco: 427 port registers of mesh_clk more than 55 ps from the mean, 9372.1 ps over in all
    eco: 39 clock buffers moved for the port registers, 154 left outside
    eco: slow setup WNS 20.4 ps, hold WNS 8.7 ps
    eco: fast setup WNS 251.1 ps, hold WNS -13.3 ps

First sign-off
--------------

`make signoff` then built the final database and the views, and the sign-off ended::

    SIGNOFF FAIL snoop_filter (not signed off): 25 passed; failed: crossings, slack, electrical; open: goals

- crossings: `u_regs.u_mesh.err_action`, the corrected-error action level that release 1.3's RTL carries from
  release 1.1's patch, reaches its two-flop synchronizer on `hclk` with no `[[crossing]]` entry. The ECO's and
  the grade's configurations list it, the block's did not. It was added to the quasi-static levels (f74a956).
- slack: hold at FF in both modes, -13.3 ps on one scan link, `u_egress.cmp_valid` QN through one hold buffer to
  SI of `u_egress.g_cmp_entry[1].entry_q[9]`. The launching register is alone on a port group buffer, 42 ps
  before the mean, and the capturing one is behind its entry's clock gate.
- electrical: 17 pins over the 320 ps slew limit at every corner. Sixteen are the loads of `net12029`, which sit
  together 18 um west of their BUFx5 driver (already SLVT) and read up to 367.7 ps, while the driver's own pin
  reads 83 ps. The seventeenth is one load of an INVx1 net at 320.7 ps.
- goals: the sustained rate, 75%, the row of signoff/pending.

Every other check passed, among them clocks, with a port register skew of 57.1 ps against 58.8 ps, so the 154
port registers that the repair's own window (55 ps from the mean of every `mesh_clk` register) left outside are
within the sign-off's limit. The own checks passed but one: scan shift (16 chains, 9,272 bits), four-state reset,
size (60,652 placed instances, 10.3% SLVT) and the lookup read (+248.6 ps on bank 0 and +243.9 ps on bank 1, to
`hit_way_l`). The floorplan check lost chain 1 after 510 flops, because placement had put eight buffers between
the west ring's last flop and the gate of `scan_out[1]`, and the trace followed seven. It now follows fifteen
(f74a956), and passes on the same placed database.

Local repair
------------

The in-place repair has no twin that mends either miss, so the ECO stage now continues with new cells
(`flow/eco_local.tcl`, fbab941). A trial that first delayed the port register groups by weaker group buffers was
dropped, since the sign-off passes them, and because each weaker buffer unloaded the shared root net and moved
the other groups earlier by about what it gained. On the in-place repair's result and its extraction::

    eco_local: hold at u_egress.g_cmp_entry[1].entry_q[9]$_DFF_P_/SI from -13.3 ps to 7.8 ps with HB2xp67_ASAP7_75t_R
    eco_local: 16 loads of net12029 over the slew limit take a BUFx4f_ASAP7_75t_R at 120.6 109.7 um
    eco_local: _60840_ on _24687_ from INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_SL, 0 pins over their slew limit
    eco_local: 40 spacer cells removed around the new and resized cells

A first attempt stopped in the window's legalization (DPL-0036), because filler placement had closed every row
and only spacers under a new cell were removed. The 7 nets of the three cells lay close enough for one window
of 101 by 37 um (29,342 cells, 17,315 nets held fixed)::

    route_local: nets rerouted: 7: _00193_ _07024_ _24687_ hold_eco_0_net18857 net12029 net18685 slew_eco_0_net18858
    route_local: router violations: 0
    route_local: 5_4_eco_local_route_1.odb written after 2699 s

The router started at 95 violations and needed five iterations. No cell outside the three moved, and 39 filler
cells changed. Extracted::

    extract: 5_4_eco_local slow setup WNS 20.3 TNS 0.0, hold WNS 8.7 TNS 0.0 (ps)
    extract: 5_4_eco_local fast setup WNS 244.1 TNS 0.0, hold WNS 5.6 TNS 0.0 (ps)

The local repair ran by `make eco-local` on eight threads, on the in-place result already in the folder, and its
stage record (`eco.sum`) was then written for fbab941's inputs, so that `make signoff` went on from it without
running the in-place repair a third time. A clean `make signoff` runs both repairs on twelve threads, which the
window router may route differently.

Second sign-off
---------------

`make signoff` at fbab941 then built the final database from the local repair's result, the GDS and the
hand-off views, and ran the sign-off and the own checks::

    SIGNOFF OPEN snoop_filter (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    SCAN PASS 16 chains, 9272 bits compared
    XCHECK PASS
    SIZE PASS
    LOOKUP PASS
    check_floorplan: all targets met

The goals check is open on the sustained rate alone (75%), the row of signoff/pending.

=============================== ======================= ======================= =================
sign-off                        in-place repair (first) with local repair       limit
=============================== ======================= ======================= =================
checks passed                   25                      28
setup at SS, func               +20.4 ps                +20.3 ps                >= 0
setup at SS, shift              +346.5 ps               +346.5 ps               >= 0
hold at FF, both modes          -13.3 ps                +5.6 ps                 >= 0
hold at TT / SS                 +2.2 / +8.7 ps          +7.0 / +8.7 ps          >= 0
pins over the slew limit        17                      0                       0
port register skew at SS        57.1 ps                 57.0 ps                 58.8 ps
clock slew                      31.8 ps                 31.8 ps                 60 ps at TT
IR drop                         0.82%                   0.82%                   3%
placed instances                60,652                  60,654                  61,000 within 5%
SLVT share                      10.3%                   10.3%                   25%
lookup read, bank 0 / bank 1    +248.6 / +243.9 ps      +248.6 / +243.7 ps      >= 0
power                           51.1 mW                 51.1 mW
=============================== ======================= ======================= =================

The layout picture is runs/41_layout.png (`make layout-image`).

`make handoff-readback` rebuilt the views from the same database and read them back. The GDS (280 by 140 um,
8 SRAMs, no withdrawn macro), the abstract (1,719 pins in the place and layer of the pin order) and the pins
passed. At SS the late and early models agreed with the block within 0.6 ps at 2 and 16 fF, with no figure
optimistic by more than 1 ps and no port unmatched. The FF corner and the constraint views were still being
read when the session ended, so their result is not recorded.

Not checked: a clean `make signoff` from a fresh clone, which would run the ECO stage as one piece on twelve
threads. The port register skew has 1.8 ps of margin and FF hold 5.6 ps.
