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

The sign-off steps again
------------------------

The steps of `make signoff-900` then ran by hand on the same database (the second repair left out with
`ECO_SECOND_REPAIR=0`, so that the stage's checksum described the in-place database; the final stage's input was
unchanged and did not run again): the hand-off views, their read-back, the sign-off with `--record` and the
configuration of 03c24cd, and the own checks::

    SIGNOFF FAIL snoop_filter_900 (not signed off): 26 passed; failed: power, ir, electrical; not applicable: antenna, rebuilt, levels, faults, record
    SCAN PASS 16 chains, 9280 bits compared
    XCHECK PASS
    SIZE miss: placed instances +5.1% from 61000, more than 5%
    SLVT cells 5988 of 58572 standard cells, 10.2%
    LOOKUP PASS
    check_floorplan: all targets met

Every sign-off figure repeated the first sign-off's. Power and IR drop failed because the workload was written
without the plus signs of a run (`error run: power.workload: a run is a string such as "+test=reset +seed=1"`);
written as `+test=workload +period_ns=1.111` (3693214), they were run again alone on the same database::

    power total pass 54.34 mW on the run +test=workload +period_ns=1.111, mode func, corner TT
    ir drop/VDD pass 0.78843 % (at most 3), 5.52 mV at clkbuf_leaf_108_mesh_clk_regs (275.076, 122.85)
    ir drop/VSS pass 0.97214 % (at most 3), 6.81 mV at clkbuf_leaf_97_mesh_clk_regs (275.076, 135)

So electrical is the block's one failing sign-off check, and the size its one failing own check. The lookup read
has +471.7 ps on bank 0 and +436.4 ps on bank 1 (the plan expected about 445 ps).

The first read-back of the views compared the constraint views with release 1.0's constraints at 1.176 ns and
failed on the 65 ps between them; the read-back now takes the variant's constraints (2425cec) and was run again::

    constraints func slow: the view's figures equal the project's constraints' on the database
    ports slow: models against the block at 16 fF, 1 figures optimistic by more than 1 ps, 0 pessimistic by more than 10 ps, 0 ports unmatched
    ports fast: writer against the block without derates, 3 figures optimistic by more than 3 ps, 0 pessimistic by more than 3 ps, 0 ports unmatched
    readback: waymap stopped with status 1, see /work/main/build/handoff_readback/f900c_grade/waymap.log
    readback: 5 readings or views missing

Every constraint view now equals the project's constraints at both corners. The models miss their 1 ps tolerance
at 16 fF at SS on one output (`ring_out_data[222]`, 1.1 ps early), and the writer's nominal model, from which
they are corrected, is up to 4.5 ps early on the same output. The way map reading stopped on a BUFx12 dummy load
of the clock tree (`clkload14`, no output); with the script fixed to skip such cells it traces all 1,024 way
registers to the stated SRAM bits, run alone on the same netlist.

Not run: the release run (`--release`), and `make signoff-900` from a fresh clone.
