First layout of the gated scan enable, stopped in its global route
=================================================================

Run 36 is `make signoff` in a worktree of d5b5ab7 on twelve threads: release 1.1's RTL with the scan enable
gate, the ERROR answer to command writes during a mesh reset and the hit encode in L. It was stopped in the
repair of its stored route, because two of the flow's new constraints gave misses that no repair can mend.

Cause
-----

The flow's constraints freed `scan_mode` so that the scan enable net, now driven by the gate, keeps a timed
buffer tree. After the tree stage (placement parasitics, SS, func with the flow's additions)::

    scan_out[15] (output)                                        776.0  978.1 -202.1 (VIOLATED)
    u_regs.u_fabric.reg_index[0]$_SDFFE_PN0P_/SE (SDFHx1)       1094.5 1289.9 -195.4 (VIOLATED)
    u_lookup0.u_sram0.u_macro/addr_in[7] (fakeram_256x128)      1392.2 1485.9  -93.7 (VIOLATED)

The first two are in the group of the crossing bounds. `scan_mode`, referred to `mesh_clk`, reached
`scan_out[15]` of the `hclk` chain through its scan output gate under the 1,176 ps mesh-to-`hclk` bound, and
`scan_en` reached the SE pins of the `hclk` chain the same way, through 380 ps of the enable tree. Neither path
is clocked by any test. The stored route's repair then spent its passes on them (2,210 endpoints under the
margin, worst `scan_out[15]` at -182 ps after 363 passes), which also hid the stage's true worst slack.

The early sign-off on run 36's placement failed in a separate way::

    FAIL  sdc          22 of 23 items passed
            fail input_delay/func: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

The functional constraints had given `scan_en` a 2 ns budget in place of its case analysis, and the locked
limits give the scan ports none.

Fix
---

- 2a8ce6a: no path from `scan_mode` is timed in the flow, since it is static through a test and constant in
  both sign-off modes.
- b499412: the functional constraints hold `scan_en` at 0 again. Behind the gate it times nothing in func
  whatever its value. The early sign-off on run 36's placement then passed the sdc check (23 of 23).
- 58b5be5: the flow times `scan_en` against the clock of each chain, with an `hclk` budget beside the
  `mesh_clk` one and each reaching only its own clock's registers. Read on run 36's tree-stage database, the
  crossing group's worst path became +519.6 ps and the `hclk` chain's SE pins met setup by 2,993 ps and hold
  by 10.8 ps.

============================================= =============== ===============
after the tree stage, run 36's database       as run          with the fixes
============================================= =============== ===============
worst setup, crossing bounds                  -202.1 ps       +519.6 ps
worst setup, `mesh_clk`                       -93.7 ps        -93.7 ps
setup TNS                                     -40,706 ps      -26,468 ps
============================================= =============== ===============

Run 37 starts from the same synthesis with these constraints. The `mesh_clk` misses after the tree are the
arbiter's paths to the SRAM address and write data, which the stored route's repair works on. Run 36's global
route, detailed route and sign-off were not run.
