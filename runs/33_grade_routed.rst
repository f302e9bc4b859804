900 MHz grade, first routed block
=================================

Run 33 took run 31's stored route (the tree stage of 529953c, equal in content to 1e34640's) through the
detailed route, the repair on the routed block, the final stage and the sign-off, in /work/main on eight
threads. The detailed route ran alone, because run 30's had been killed for want of memory beside two other
runs. Run 31's tree stage was repeated once on the way, in a worktree at 1e34640, and wrote a database equal
byte for byte to run 31's (the route stage's input checksum did not change), so the route was not redone.

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 29992.
    [INFO DRT-0199]   Number of violations = 6102.
    [INFO DRT-0199]   Number of violations = 5700.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:41:49[h:]min:sec. CPU time: user 43589.38 sys 930.10 (728%). Peak memory: 26353044KB.

Repair on the routed block, in place
------------------------------------

The repair of release 1.0 (threshold-voltage twins and clock buffer swaps, nothing inserted) at 1e34640::

    extract: 5_4_eco_before slow setup WNS -66.9 TNS -1659.7, hold WNS 15.5 TNS 0.0 (ps)
    extract: 5_4_eco_before fast setup WNS 166.8 TNS 0.0, hold WNS -3.5 TNS -40.2 (ps)
    eco: round 1, 315 endpoints under 5 ps, 68 cells to SLVT, worst setup -23.5 ps
    eco: 8 pins over their slew limit after 1 drivers moved to SLVT
    eco: 133 cells on hold paths moved to a slower twin
    eco: 10 port registers of mesh_clk more than 51.7 ps from the mean, 35.8 ps over in all
    eco: 3 clock buffers moved for the port registers, 0 left outside
    eco: clock buffer clkbuf_u_lookup1_u_sram0_u_macro to BUFx12_ASAP7_75t_R for setup at u_lookup1.u_sram0.u_macro/addr_in[0], -15.9 ps to 6.9 ps
    eco: 4 clock buffers moved to another threshold voltage
    extract: 5_4_eco_after slow setup WNS 0.8 TNS 0.0, hold WNS 15.4 TNS 0.0 (ps)
    extract: 5_4_eco_after fast setup WNS 170.4 TNS 0.0, hold WNS -1.5 TNS -4.8 (ps)

Detailed routing and extraction took 53 ps from the -13.6 ps with which run 31's route stage ended, and the in-place repair won it back: 80 cells to
SLVT and the four SRAM clock buffers of bank 1 moved to RVT, which clocks those SRAMs later, where their address
paths were the worst. (The repair's own last line, -539.3 ps at SS, reads changed nets on placement estimates;
the extraction after it is the figure.)

Sign-off of the in-place repair
-------------------------------

`signoff run signoff/snoop_filter_900.toml -D variant=f900c` (signoff 1.6d, 19 min 49 s at eight jobs) on that
database::

    SIGNOFF FAIL snoop_filter_900 (not signed off): 26 passed; failed: power, ir, electrical, record

========================== =========================================================================================
check                      result
========================== =========================================================================================
setup at SS, func          +6.4 ps, `u_arbiter.op_l[54]` into `u_lookup1.u_sram0.u_macro/addr_in[0]`
hold at FF, func and shift +8.0 ps, `u_regs.u_mesh.event_q[5]` into the scan input of `entry_cmd_way[1]`
port register skew         47.2 ps at SS (`mesh_clk`, at most 55.5), 11.2 ps (`hclk`)
clock slew at TT           27.5 ps
electrical                 8 pins over the 320 ps slew limit, worst `_58514_/A` at 346 ps: one net (net10943),
                           driven by a BUFx5 to 8 loads across 107 um
power                      the workload ran at 1.176 ns, the configuration's default, against the grade's 1.111 ns
ir                         not run, for want of the power figure
record                     runs/signoff.csv held no row for the grade
frozen, drc, lvs, routing  pass
========================== =========================================================================================

Fixes
-----

- The slew misses came out of the stored route's second round (run 31: 8 slew misses) and no threshold-voltage
  twin mends them, so the grade's repair on the routed block gets a second pass with new cells
  (`ECO_SECOND_REPAIR=2`, c5394b3), on the first pass's extracted result: the flow's repair with insertion,
  a legalization of new and resized cells only, and an incremental route.
- The grade's power workload runs at 1.111 ns (03c24cd).
- `make signoff-900` passes `--record` (5ecf5ef).

Not checked in this run: the project's own checks of `make signoff-900` (scan shift, four-state reset, lookup
read, floorplan) and the hand-off views, which follow on the repaired database. `scripts/check_size.sh` on this
database: 64,083 placed instances, 5.1% over the plan (SIZE FAIL by 33), 10.2% SLVT.
