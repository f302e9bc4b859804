Clock tree and route
====================

The run 6 placement was taken through ``make cts``, ``make route`` and ``make final``.

Clock tree
----------

The tree is built of BUFx12_ASAP7_75t_R, with clock wires estimated on M5 (``set_wire_rc -clock -layer M5``)
instead of the platform's 51 ohm/um. The tree builder again put the 60 clock gates of the mesh clock on a
tree of their own (15 leaf buffers) apart from the 1,911 ungated flops (145 leaf buffers). The SRAM clock
pins leave the mesh clock net before the tree is built. Afterwards each SRAM gets a BUFx12 beside its pins,
fed from the net ahead of the nearest ungated leaf buffer, so that it is clocked a little ahead of its
channel registers. The constraints are then read again with ``clock_tree_built`` set, so that the port
budgets count from the mean arrival at the registers, and timing is repaired at both corners with a hold
margin of 10 ps.

Setup repair ended at +0.9 ps. Hold repair found 3,237 endpoints short and left one::

    [INFO RSZ-0046] Found 3237 endpoints with hold violations.
    final |  5 |  21 |  0 | +2.6% | -10.535 | -10.535 | u_update0.pointer[1]$_SDFFE_PP0P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After the tree the block holds 4,910 hold cells (4,905 HB4xp67_ASAP7_75t_R and 5 BUFx2_ASAP7_75t_R), in
62,056 instances. Most of them sit on scan inputs between neighbours on a chain, where one flop hangs
behind a clock gate and the next on an ungated leaf, and on the write data and address of the bank 0
SRAMs. That is 1,900 more than the 3,000 hold buffers of the plan's size estimate.

The same database read again with the platform's clock wire resistance and placement parasitics gives:

======================== ==========
WNS at SS (ps)           -38.6
TNS at SS (ps)           -340.8
worst hold (ps)          -63.7
TNS of hold (ps)         -24,833
area (um2)               19,559
utilization              51%
======================== ==========

The worst hold endpoints are bank 0 SRAM inputs (``u_lookup0.u_sram3.u_macro/addr_in[4]``, -63.7 ps),
so the SRAM clock of that bank arrives later than the tree stage estimated. Its feed net runs from a level
4 buffer in the north band down to the south edge of the bank.

Global route
------------

The first route stage stopped after its first repair::

    [INFO RSZ-0038] Inserted 40 buffers in 26 nets.
    global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (67, 106) usage=65535 limit=3300

The global route before it had ended without overflow (wirelength 837,819 um). The edge usage of 65535 is
an unsigned count taken below zero in the incremental route, a fault of the tool rather than of the
placement. The route stage now skips the incremental repair (``SKIP_INCREMENTAL_REPAIR``), so the netlist
repaired after the tree is routed as it is, and no timing repair runs on route parasitics.

The second route stage, without the incremental repair, routed globally without overflow::

    [INFO GRT-0096] Final congestion report:
    Total          4648388       1276139           27.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 837819 um

It then stayed in the antenna repair for 14 minutes. The tech LEF has no antenna rule and the kit has no
diode cell (``GRT-0246 No diode with LEF class CORE ANTENNACELL found``), and a stack trace showed the
check that follows the repair working through ``ant::avoidPinIntersection`` on one thread. The run was
stopped, and the route stage now skips the antenna repair after both routes
(``SKIP_ANTENNA_REPAIR``, ``SKIP_ANTENNA_REPAIR_POST_DRT``). Sign-off still runs its own antenna check.

======================== ============= ==================
                         run 6 placed  after the tree
======================== ============= ==================
instances                55,520        62,056
WNS at SS (ps)           40.3          -38.6
TNS at SS (ps)           0             -340.8
worst hold (ps)          5.1           -63.7
global route overflow    800 (trial)   0
area (um2)               18,763        19,559
======================== ============= ==================

The run 6 figures have ideal clocks. The figures after the tree have propagated clocks, the platform's
clock wire resistance and placement parasitics.

The third route stage, with both antenna steps skipped, finished its global route in 15 min 16 s on four
threads, again without overflow (837,819 um), and wrote ``5_1_grt.odb``. Detailed routing started on it;
its pin access took 13 minutes, and the first of up to 64 iterations reached 10% in 3 min 56 s with no
violation reported yet::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:56, memory = 7521.00 (MB).

Not finished when this record was written: detailed routing, filler cells, extraction, the final report and
the GDS, so there is no DRC count and no extracted timing yet. Hold repair has not run on route
parasitics, and the SRAM inputs of bank 0 are expected to miss hold there. The SRAM figures rest on its
typical view with the 10% derate, so they are estimates.
