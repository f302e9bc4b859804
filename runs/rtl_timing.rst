RTL timing and size changes after the first placement
=====================================================

The first placement failed setup in the U stage by up to 449 ps, and the placed design held far more
instances than the plan. The RTL was changed in five steps, each keeping every output flit and its cycle
as the specification states. Each step was placed in its own flow variant, with the flow scripts of the
main run at the time, 4 threads and ``OR_SEED`` 42. The variant ``rtl_timing`` holds the RTL before the
changes and, in its last run, the final RTL. Timing was read on ``3_place.odb`` at SS with the platform's
layer RC, placement parasitics, ideal clocks, 5% OCV and the clock uncertainty. The failing endpoint
counts include the SRAM input pins.

Paths before the changes
------------------------

Almost every failing path started at the U-stage operation register and ran through the victim busy
test. That test compared each of the eight way tags of the set in U with the line of every open table
entry, after a multiplexer on ``op_u.bank`` that selected the bank's ways. The bank bit drove that
multiplexer, both state updates and the arbiter through a tree of three buffers::

    u_arbiter.op_u[58]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)        87.3
    place17661/Y (BUFx6f_ASAP7_75t_L)                          123.0
    place17651/Y (BUFx6f_ASAP7_75t_L)                          186.1
    _56731_/Y (CKINVDCx16_ASAP7_75t_SL)                        211.1
    ... 24 more levels through the busy test and the victim choice
    u_update1.target_groups_w[10]$_SDFFE_PP0P_/D              1204.1
    slack (VIOLATED)                                           -96.8

In the first placement of the main run the same path reached the recall entry lines at -448.9 ps. The
same register also set the U interlock of issue, so paths from it reached the SRAM address pins in R
(-63.7 ps). The deferred completion path (``u_txn_table.state`` to ``u_egress.cmp_flit``) failed by 124 ps
in the first placement and passed in the ``rtl_timing`` run.

Changes
-------

**Busy test split over L and U.** The open entries at the start of L are compared with the way tags as
the SRAMs return them, and the 16 by 8 match matrix is registered with the match of the request taken
at C in that cycle. U masks each matrix row with its entry still being open and adds the compare of the
request taken at C in U, separately for each bank. An entry that ends in L is masked, an entry
allocated in L is covered by the registered request match, and an entry cannot be reallocated between
the start of L and the start of U. The result equals the specified test. A bench monitor that compared
both forms on every U pass found no difference in any run.

**U-stage operation per consumer.** Each state update registers its own copy of the operation from L,
its own bank flag, the opcode classes and the requester's group, and gates its wait, busy and recall
line outputs, so that the top ORs them. The arbiter registers the U set interlock of every entry and
the W bank hold one cycle ahead. An entry allocated in L takes the compare with its new line.

**Completion parity kept with the entry.** Each table entry stores the parity of completion bytes 0 to
3 at admission and forms byte 4 from its grant. The completion queue holds whole flits, so no parity
tree follows the round-robin send choice.

**Reset removed from wide data registers.** Queue payloads, stage operation fields, way, syndrome, row
and pass data, table entry fields and recall lines no longer reset, since each is read only under a
valid bit or state that does. States, valid bits, pointers, counters, credits and every output port
register keep their reset. ``scripts/xcheck.sh`` still prints XCHECK PASS.

**Table flags and victim choice.** The table keeps registered one-hot flags for the ready and send
states and for an open request entry, so issue, the send choice and the busy mask start at a flop
instead of a state decode. Victim choice searches the exclusive ways and all eligible ways at once and
picks the class last. The snoop fields of a pass that needs a victim follow ``need_victim`` rather than
``victim_taken``, because a pass that finds no victim sends nothing.

Results
-------

=============================== ======= ========== ========= ========= =========== ======= =======
run                             entries WNS (ps)   TNS (ps)  failing   instances   cells   flops
=============================== ======= ========== ========= ========= =========== ======= =======
first placement (main run)      16      -448.9     -145,368  620       63,376      51,815  7,208
``rtl_timing``, before          16      -96.8      -16,907   296       64,086      51,240  7,208
``rtl_timing_f1``, busy split   16      -12.4      -42.8     11        60,702      51,797  7,344
``rtl_timing_f2``, op_u copies  16      -34.6      -272.8    11        60,501      52,036  7,481
``rtl_timing_f4``, resets       16      -5.4       -21.1     4         57,944      48,747  7,565
``rtl_timing_f5``, flags        16      +19.9      0         0         58,293      48,923  7,629
``rtl_timing``, final           12      +19.4      0         0         54,552      45,369  7,221
=============================== ======= ========== ========= ========= =========== ======= =======

Cells and flops are those of the synthesized netlist. The first placement and the ``rtl_timing`` runs
differ in the flow, which moved the ring stage flops beside their pins between the two. Each variant
carries every change before it. The completion parity change was not placed alone and is in ``_f4``.
At synthesis it took the state to ``cmp_flit`` path from 406.0 to 410.9 ps of slack, because the
payload bits behind the same send choice are nearly as slow as the parity was. Run ``_f2`` removed
every path from ``op_u``, and its worst path then started at the table state through the busy mask,
about 20 ps worse than the same path in ``_f1``. The state flags of the last step took that path back.

The final run was made after ``TXN_ENTRIES`` was set to 12 in the main line. Its worst path is the
issue choice in R into the SRAM address pins, through the set interlock compare of the operation in L::

    u_arbiter.op_l[53]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)          150.4
    _43294_/Y (XNOR2x2_ASAP7_75t_R)                            238.5
    ... 15 more levels through the round-robin choice and the address mux
    u_lookup1.u_sram0.u_macro/addr_in[5] (fakeram_256x128)    1071.6
    slack (MET)                                                  19.4

The same issue paths led every run from ``_f5`` on. The next U paths start at the request queue head
(``u_ingress.req_head_line``), whose line feeds every C compare and every entry's line field through a
tree of three buffers, and end in the recall lines with 88 ps to spare. In L the hit registers keep 464
ps and the busy match matrix 252 ps, and the deferred completion into ``cmp_flit`` keeps 215 ps. Because
the plan clocks the SRAMs early against their channel registers for hold, the R paths into the SRAM
address will lose part of their margin after the clock tree. The L set interlock could be registered a
cycle ahead like the U one, with a pairwise set match of the entries (about 120 flops).

Not checked
-----------

Hold, the shift mode and the fast corner were not read, and no variant was taken past placement. At
the start the bench run ``fabric_reset`` failed on ``INJECT.ARM`` with the old and the new RTL alike,
until the model was corrected, and every run passes on each committed step. Lint with ``-Wall`` still
reports the two unused AHB-Lite input bits of the register block, as it did before these changes.
Equivalence, coverage and mutants of the sign-off command were not run.
