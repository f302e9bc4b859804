Design review
=============

Before design work began, the plan was reviewed from the requirements and the plan alone by working concrete cases through it. The fix for each finding is now in the specification. Bench runs are named by their plusargs (tb/sf_tb.sv), and models by their file in formal/.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - X (bank 0) reads at the end of cycle 2 and writes at the end of cycle 5. Z (bank 0, another set) is accepted in cycle 3 and reaches R in cycle 5. The single-port SRAMs would then capture Z's read and X's write on one edge.
     - high
     - The arbiter issues nothing to a bank in a cycle in which that bank holds an operation in W, for requests, replays and entry commands alike.
     - `+test=conflicts` (one bank every third cycle), formal/pipeline.m, RTL assertion on bank read and write
   * - DR-2
     - With 14 of 16 entries open and the filter full, two back-to-back misses both count the one spare entry and the second overwrites its victim without invalidation. Four requests in R to W count one free snoop slot while snoop credits are withheld, so three snoop flits are lost.
     - high
     - A separate pool of recall entries, taken at the end of U. A miss that finds none is a wait pass. Admission while any request entry is free. Issue reserves one slot in each egress queue, counting the operations in L, U and W.
     - `+test=recall` (full filter missing at full rate with snoop credits withheld, table filled by waiters on one line), formal/pipeline.m for the recall pool (its queues are too short to test the egress reservation, which rests on the bench), RTL assertion on egress overflow
   * - DR-3
     - X misses into a full set and picks line V as victim in U in cycle 4. Y for V is in C in cycle 4, sees no recall yet, later misses and is granted V while the old holder's invalidation is unanswered.
     - high
     - Victim choice skips all lines with an open entry and the line in C of the same bank. The recall entry is written at the end of U, and C matches it from the next cycle. A request can then never reach U with its line matching an open recall, which the RTL asserts.
     - `+test=recall` (request for the victim line three cycles after the allocating miss), formal/pipeline.m
   * - DR-4
     - T on line X ends on its acknowledgement in cycle k. Y for X is in C in cycle k, matches T in the registered table and is chained behind it, and nothing ever wakes Y.
     - high
     - An entry that ends in the cycle of the match counts as closed.
     - `+test=conflicts` (lock hand-off with the next request in C in the acknowledgement cycle), formal/pipeline.m deadlock check
   * - DR-5
     - Line L shared by cores 8 and 20, core 40 asks for it unique. The invalidations and the completion leave together, and core 40 can write while core 20 still reads its stale copy. Tag ownership moving has the same fault.
     - high
     - A pass that sends a snoop sends no completion. The completion is sent from the transaction entry after the last snoop response.
     - formal/protocol.m single-writer and tag-owner invariants, and the check of the bench agents in every run that no completion precedes the last response
   * - DR-6
     - A way holding line Y shared by cores 3 and 9 takes a double-bit error. Writing it invalid lets a later read-unique of Y miss and be granted exclusive with no snoop. A stuck bit made each replay see the same correctable error.
     - high
     - An uncorrectable way is poisoned, never hits and is never a victim. Any miss in a set with a poisoned way completes with an error and grants nothing. A pass with both kinds poisons first and replays. There is one replay only, and a correctable error on the replay is handled as uncorrectable.
     - `+test=ecc` (double error in the hit way and in another live way, both kinds in one pass through the injection's other-way bit, repeated single error)
   * - DR-7
     - A one-event handshake from `mesh_clk` to `hclk` takes about 20 mesh cycles, but the pipeline can raise an error in any cycle. A second error, two in one cycle or any error during a fabric reset was then lost, and `err_irq` could stay low.
     - high
     - Error flags, counters and the first-error record are kept in the mesh domain. `err_irq` comes from the sticky flags through a two-flop synchronizer. Registers are read and cleared over a handshake whose fabric end is also reset by a synchronized mesh reset.
     - `+test=errors` (errors in consecutive cycles and in one cycle, errors during a fabric reset), `+test=mesh_reset` (mesh reset in the middle of a register read)
   * - DR-8
     - A 99 um bank region leaves 16 um a channel, and 20 um channels overflow each bank by 8 um. The 1,104 SRAM inputs need 50 ps of hold at each corner, about five buffers each, which the size estimate left out.
     - medium
     - 18 um channels and a 44 um centre column in the trial outline. SRAM clock pins hang on the register tree with a small early offset, so that hold is met mostly by skew. The size estimate counts hold and repair buffers and taps.
     - channel utilization and congestion map of the first placement (runs 4 to 6), hold cells after the tree repaired at both corners: 4,910 in run 7, 1,185 in run 8 and 1,352 in run 9, of which 576 on the ring inputs. After extraction run 9 still misses hold by up to 124 ps at FF, on clock gate wires rather than SRAM inputs (runs/09_first_pass.rst)
   * - DR-9
     - A 2.0 ns output budget on `scan_out` against the 1.176 ns `mesh_clk` leaves -0.86 ns in `func`.
     - medium
     - Scan budgets hold in `shift` only. In `func`, `scan_out` is gated to 0 by `scan_mode` and has no functional path.
     - `signoff run --early` in both modes (CI), clean on run 9's placed database
   * - DR-10
     - Accepted in cycle 0, the flit registered at the end of W (cycle 5) is first presented in cycle 6, not 5. Any added stage breaks the six-cycle limit.
     - medium
     - The counting convention is stated in the interface document. The egress is bypassed when empty and holding a credit, and U stays one cycle.
     - `+test=latency` (`FIGURE first_flit_latency_cycles`, held to at most 6 by the goal)

Findings on the specification
-----------------------------

The specification changed the plan's pipeline in a few places (single issue per cycle across both banks, issue of every request from its table entry, the recall entry visible to C from W). It was reviewed again in the same way, from the requirements and the specification alone. All fixes below are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-11
     - Core 5 holds L1 exclusive with tags shared and asks `TAG_RD_OWNED`. The invalidation goes to the holders except core 5, which is nobody, and the entry waits for zero responses forever.
     - high
     - A pass whose target mask is empty sends no snoop and completes in the same pass.
     - `+test=conflicts`, formal/protocol.m
   * - DR-12
     - Core 4 owns the tags of shared L2 and upgrades. The new entry had tags none, so core 9 can later be granted owned tags while core 4 still owns them.
     - high
     - A data request never changes the tags of the requester. The grant and the new entry carry t(R).
     - formal/protocol.m tag-owner invariant, `+test=random`
   * - DR-13
     - With 16 entries refilled at full rate, issue by lowest entry number never reaches entry 15.
     - high
     - Ready entries issue in round-robin order from the entry after the last one issued; send-state entries likewise.
     - `+test=random`, `+test=conflicts` (a request released from a wait chain while the banks alternate at one request a cycle, held to a bound from the issue rules), formal/pipeline.m deadlock check (which shows that every entry drains, not the bound)
   * - DR-14
     - Two cores keep re-requesting the eight lines of a full set, so the wait pass of a ninth line finds all ways busy at each replay.
     - high
     - A wait pass that found all ways busy holds its bank and set at C until it has passed U with a victim.
     - `+test=recall`
   * - DR-15
     - A clear of a poisoned way re-encoded an uncorrectable neighbour in the same SRAM row as a valid, wrong entry.
     - high
     - A clear is a writing pass like a request pass. Uncorrectable ways are therefore poisoned and not re-encoded.
     - `+test=ecc`
   * - DR-16
     - Clearing a poisoned way lets a later miss allocate the lost line with no snoop while old holders keep it.
     - medium
     - Software flushes the set's L2 copies before a clear, and the superset rule is not promised across a clear (interface document, Registers).
     - none (a usage rule)
   * - DR-17
     - Correctable errors in two SRAMs of a bank, or a hit in one SRAM with an uncorrectable way in another, need more than one 128-bit row written, and the injected row was undefined.
     - medium
     - Each writing pass writes all four SRAMs of the bank. The injection position addresses the 512-bit set.
     - `+test=ecc`
   * - DR-18
     - A credit owed for a flit that leaves during the initial burst of 8 had no cycle of its own.
     - medium
     - Each receiver keeps a count of credits owed and returns one a cycle while it is above zero.
     - `+test=backpressure`, `+test=mesh_reset`
   * - DR-19
     - One request per cycle fails with any queued flit, any deferred completion, the same set two cycles apart, or late acknowledgements.
     - medium
     - The plan states the conditions under which the rate holds. Traffic outside them misses the requirement, which stands as a miss.
     - `+test=workload`, which includes both kinds of traffic (one set per bank at 51%, one snoop in four at 80%, 75% over its window)
   * - DR-20
     - A fabric reset during a mesh register access left the old acknowledge up, so the next access completed at once with stale data.
     - medium
     - After a fabric reset a new mesh access waits until the old handshake has returned to idle.
     - `+test=fabric_reset`
   * - DR-21
     - A mesh reset left `INJECT.ARM` and `STATUS.ENTRY_BUSY` set forever, and a mesh access in wait states had no defined end.
     - medium
     - A mesh reset clears both, and ends the access with an ERROR response.
     - `+test=mesh_reset`
   * - DR-22
     - Credit pulses, overrun and the full-queue test had no stated cycle.
     - low
     - A pulse is usable from the next cycle, overrun counts the credit spent in the same cycle, and the queue test uses the occupancy at the start of the cycle.
     - `+test=backpressure`, `+test=errors` (a credit overrun on each channel, a request flit without a credit while the queue is full)
   * - DR-23
     - A rejected request's line could be taken as the line in C for victim choice, and an untaken head as in C.
     - low
     - Neither counts as the line in C.
     - `+test=random`
   * - DR-24
     - The cycle of each error flag, the way recorded, the overflow bit, and a clear meeting an event in one cycle were undefined.
     - low
     - All are stated in the interface document, Registers.
     - `+test=errors`
   * - DR-25
     - The lifetime of the replayed mark was undefined.
     - low
     - It lasts until the entry ends.
     - `+test=ecc`
   * - DR-26
     - Writes to read-only registers, `ENTRY_CMD` with both bits set or while busy, and the counting of `REQ_COUNT` were undefined.
     - low
     - Stated in the register table.
     - `+test=registers`
   * - DR-27
     - Crossing events (entry command, injection, mesh register access) cannot be predicted to the cycle.
     - low
     - Their delay is given as a window, and the bench issues them while the pipeline is idle.
     - `+test=registers`, `+test=ecc`
   * - DR-28
     - A clear of a way that is uncorrectable but not yet marked poisoned was undefined.
     - low
     - A clear zeroes the way if it is poisoned after correction or uncorrectable in this pass.
     - `+test=ecc`
   * - DR-29
     - The plan ran the 576 ring wires over the SRAM field on M6, the only east-west layer over a macro. The trial global route of the first placement overflowed by 44,809 over the SRAMs in run 4, because all other nets that had to cross a bank spilled onto the blocked M2 and M4.
     - high
     - The ring pins stand at y 86 to 138 um on both edges (still pairwise at one height), and the ring crosses in the north band. The centre column is closed above the register band.
     - runs 4 to 6 in runs/ (trial overflow 44,809, 8,362 and 800, and none at the route stage's 30 iterations in run 6)

Findings of a third review
--------------------------

A third review worked six cases through the specification of the frozen RTL. Three of them were already closed there, and each now has a directed test (Testbench, Cases of the third review, in tb/README.rst):

- The directory is cleared in 256 cycles after each mesh reset while no credit is returned, and the gate-level bench starts from random SRAM contents.
- Issue is round-robin over all ready entries, with entry commands first (DR-13).
- A mesh register access after a fabric reset waits until the old handshake is idle (DR-20).

The other three cases held, with the following findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-30
     - Core 9 holds line X dirty and this slice alone is reset. The cleared directory misses on X, so core 20 is granted X exclusive without a snoop, and a response from before the reset can be counted for a new transaction with the same id.
     - high
     - `mesh_rst_n` may only be asserted together with a reset that invalidates all L2 caches that can hold a line of the slice and empties all mesh routers (interface document, Resets).
     - bench agents assert that no line is held and no flit is in flight at each release of `mesh_rst_n`
   * - DR-31
     - The router leaves reset a few cycles before the slice and sends its first credit pulses while the counters of the slice are still held. The pulses are lost until the next reset. With a one-entry router queue the slice never sends a flit.
     - high
     - The slice counts credit pulses from its synchronized release on, through the directory initialization. The router waits 16 cycles after its release before its first pulse, and the two releases lie within 8 cycles of each other.
     - `+test=mesh_reset` with the router released before and after the slice
   * - DR-32
     - Sixteen misses into full sets, alternating between the banks, each need a recall. With four recall entries the fifth miss is a wait pass in cycle 8, with about eight transactions open, so one request per cycle fails below `TXN_ENTRIES`.
     - medium
     - `RECALL_ENTRIES` equals `TXN_ENTRIES`, with recall ids 32 + r in a six-bit id field. The C-stage match grows to 24 lines at 12 entries.
     - recall burst in `+test=recall` (`FIGURE recall_burst_requests_pct`)

Findings on the hand-off views
------------------------------

Two cases were worked through the hand-off views of release 1.0 after its read-back, as the parent would read them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-33
     - One timing model holds one table for each output arc. At `snp_flit[40]` at SS the block's derated latest arrival is 502.4 ps and its earliest 431.0 ps, from different paths and different ends of the Liberty capacitance ranges. A table at the latest end leaves the parent's hold check at that output optimistic by 71 ps, one at the earliest end its setup check.
     - high
     - A late and an early model for each corner, read by the parent with `read_liberty -max` and `-min`, each corrected to the block's derated analysis at every port, clock and edge (the plan, Hand-off timing views).
     - `make handoff-readback`, models against the block at both ends and both corners; `make handoff-readback-bad` on the nominal models
   * - DR-34
     - The constraints place the port budgets at the register nearest the mean clock arrival, which a procedure of the sign-off installation finds at each corner. The parent has no such file, and the register differs between SS and FF. In shift, the kit's clock gates carry a `when` condition on their clock arc that OpenSTA reads as no edge while `scan_en` holds SE at 1, so a session with the kit's Liberty loses the gated registers and picks another register at SS (`u_arbiter.issue_start[6]` instead of `u_egress.g_snp_entry[1].entry_q[77]`).
     - medium
     - A constraint view for each mode and corner, with the register written out, found on copies of the kit's clock gate libraries whose clock arcs drop the condition (the plan, Hand-off timing views; integration notes).
     - `make handoff-readback`, each view alone on the netlist against the project's constraints on the database

Findings on the corrected-error interrupt mask
----------------------------------------------

Release 1.1 adds `CTRL.CE_IRQ_MASK`, a second synchronized error level and the precedence of flags 1 to 7 in `ERR_FIRST`, as a change to release 1.0's database. Before its RTL was written, a review that had no part in the change read the change of the interface document against the requirements and the released RTL. Its findings were put into the interface document before the RTL, and each has a test in the bench of the patched copy (eco/ce_irq_mask.patch). A reading of the plan for the ECO added DR-42 to DR-44, and a reading of the ECO's sign-off added DR-45.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-35
     - `INJECT` = 0x1005 makes way 0 of a set uncorrectable and way 1 correctable in one pass. The update unit reports the lowest corrected way whenever there is one, so `ERR_FIRST` would record the `UE` with way 1, and a clear of way 1 leaves the poisoned way 0 in place.
     - high
     - The update unit reports the lowest uncorrectable way when there is one (`err_way_w` in sf_update.sv), and the record takes the location of the flag it records.
     - `+test=ecc`, one pass with both kinds, the uncorrectable way below and above the corrected one
   * - DR-36
     - The record holds a `CE`, and a later cycle raises `UE` in W and `REQ_PARITY` in C. "The first later error of flags 1 to 7" does not say which of the two replaces it.
     - medium
     - The first later cycle with any of flags 1 to 7 replaces the record with the lowest-numbered of them and its location, and sets the overflow bit.
     - `+test=ecc`, a parity and opcode error replacing a held `CE`
   * - DR-37
     - A clear of the last flag: the mesh domain drops the level and raises its acknowledge at one edge, so `err_irq` falls no later than the edge that ends the write's data phase. The draft said it could stay high for a few cycles after the write.
     - medium
     - The timing table gives the clear as "the edge that ends the write's data phase, or earlier".
     - the bench's `err_irq` check, which allows a clear at any edge of the data phase and no later
   * - DR-38
     - `err_irq` is 1 and `mesh_rst_n` falls. The Resets section clears the mesh error registers after the initialization, which reads as `err_irq` high for about 260 mesh cycles, while the synchronizers' reset clears it within three `hclk` edges.
     - medium
     - The interface document states when a mesh reset and a fabric reset clear `err_irq` and `STATUS.ERR_PENDING`.
     - `+test=mesh_reset` and `+test=fabric_reset` with the mask set
   * - DR-39
     - An error raised in cycle n changes `ERR_FLAGS` at the end of cycle n + 1, so a latency counted from the end of cycle n can reach the fifth `hclk` edge.
     - low
     - The document places the flag change at the end of cycle n + 1 and counts the latency from there.
     - the bench's `err_irq` check, to the edge
   * - DR-40
     - With `CE` alone set the two levels differ for as long as the flag stays, and two `CTRL` writes of 3 then 1 pull `err_irq` low for one cycle. The draft said the levels differ for one cycle and `err_irq` never changes for a single cycle.
     - low
     - `err_irq` follows one level at a time, chosen by the mask, and the document says when the levels can differ.
     - `+test=registers`, `CTRL` written 1, 3, 2, 1 and 0 with a `CE` pending
   * - DR-41
     - The mask hides corrected errors, so a handler no longer clears a `CE` record. A later uncorrectable error would only set the overflow bit, and the handler would read the corrected error's location and search 4,096 entries for the poisoned way.
     - medium
     - Flags 1 to 7 take precedence over `CE` in `ERR_FIRST`, and a held `CE` is replaced by the first later error of flags 1 to 7 with its location.
     - `+test=ecc`, a `CE` followed by a `UE`, both in one pass, and the reverse order
   * - DR-42
     - The new cells go into the register block, where the only path with 0.9 ps of hold at FF starts (`u_regs.u_mesh.entry_data[61]`). A new cell against that path's cells, or a reroute of its nets, can take the 0.9 ps.
     - high
     - The ECO places no cell against that path's cells and reroutes only the changed nets, and release 1.0's in-place repair runs on the extracted result.
     - the ECO's sign-off run: hold at FF +3.3 ps in run 22's trial, which rerouted none of the path's nets
   * - DR-43
     - Copied cones keep none of the database's gate names, so they duplicate live logic, and a ceiling on added cells set from a hand count of the change would be missed by the copy.
     - medium
     - The ceiling comes from the cones as copied, after the cuts at nets proven equal, and is derived in the plan before the final run.
     - the `cells_added` goal of the ECO's sign-off configuration (167 added in run 22's trial)
   * - DR-44
     - The gates of the old cones that drive nothing after the change are removed, and the frozen placement check counts a removed cell as moved.
     - low
     - Each removed gate is listed under the `[frozen]` exceptions with its reason.
     - the `frozen` check of the ECO's sign-off configuration, which listed the 130 removed gates in run 22's trial before they were excepted
   * - DR-45
     - The sign-off's equivalence check leaves 16 points of the patched database undecided (8 parity and syndrome registers of `u_lookup0`, 8 write-data inputs of `u_lookup1`'s SRAMs), so at those points the comparison with the patched synthesis rests on the ECO stage's own proof. A proof that missed a changed input there, or that reported release 1.0's database as equal, would pass a wrong patch unseen.
     - high
     - The own proof stands in for the check at those points only after it is seen to report a changed input of each kind of tree alone, and to report release 1.0's database against the patched synthesis with exactly the change list's registers.
     - `make eco-check-bad` (tests/cases/eco/), three cases that must each fail with the named endpoints

Findings on the plan of the 900 MHz grade
-----------------------------------------

A reading of the grade's plan (doc/plan.rst, 900 MHz grade) against release 1.0's closure found three cases. Each has the run that covers it; where that run has not ended in a sign-off, the row says what stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-46
     - FF hold has no room at the routed stage: release 1.0's stored route met it by 9.9 ps, extraction took 19.7 ps and the routed repair reached +0.9 ps by a clock buffer swap alone. More SLVT cells and late capture, both means of the grade, cost hold on short paths and scan links, and the routed block can take no hold buffer.
     - high
     - Hold at FF is closed at the stored route with 25 ps of margin, the measured loss and 5 ps in hand (flow/cts_900.mk); every tree and threshold-voltage change is made at or before that repair, and a swap on the routed block is taken only if it leaves 8 ps.
     - runs 28, 30 and 31: FF hold at the stored route 12.8, 23.3 and 18.5 ps, short of the 25 ps margin, with 64,242, 64,036 and 64,083 instances; the grade's sign-off hold at FF once a grade run is routed and signed off (none yet)
   * - DR-47
     - A setup budget that counts on buffering where nothing can be inserted, or on release 1.0's baseline, is missed: the routed block takes only swaps, and release 1.1's RTL has its own layout, whose only instance (the ECO) closed at +3.4 ps, not release 1.0's +30.8 ps.
     - high
     - The budget is set from the patched RTL's own run at 1.111 ns through the stored-route repair (run 28: -67.5 ps), each means is tied to the stage that can apply it, and no detailed route starts before the stored route is nearly met.
     - run 28 (the budget's figure, -67.5 ps at the stored route) and runs 29 to 31 (the tree's share of it: -29.8 and -13.6 ps), `make grade-paths`; run 30's detailed route was started at -29.8 ps, short of nearly met, to measure the loss from the stored route to sign-off at this clock, and did not end
   * - DR-48
     - The port register skew limit falls to 55.5 ps at 1.111 ns. Rounded up to 58.8 ps, or with the tree stage's and the routed repair's triggers kept at release 1.0's 55 ps, port registers between 51.7 and 55 ps late would pass both stages and miss at sign-off, with no room left for extraction.
     - medium
     - Both triggers are set to 51.7 ps, 3.8 ps under the limit as release 1.0's stood under its own (`PORT_CLOCK_MARGIN_PS`, `ECO_PORT_WINDOW_PS` in flow/cts_900.mk), and the grade's sign-off reads port register skew against 5% of its period.
     - the skew check of the grade's sign-off (`signoff-900`), not yet run on a routed grade database

Findings on the changed plan
----------------------------

The hit encode in L, the scan enable gate and the ERROR answer to command writes during a mesh reset were reviewed from the requirements and the plan alone, in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-49
     - The L budget put the ECC check beside the tag compare. A way now hits only without an ECC error, so the parity of the 64-bit way (six levels of XOR2, about 300 ps at SS) lies in series before the hit encode, and the stage needs about 800 ps of 1,176 ps, not 520.
     - low
     - The budget row counts the parity in series.
     - `scripts/lookup_read.sh`, which ends at the encoded hit registers
   * - DR-50
     - The floorplan said that only hit bits and the registered row cross from the way channels. The encode needs the hit bits of all four channels of a bank in one place, and U reads the syndromes of all eight ways.
     - low
     - The floorplan names the syndromes among the crossings and places the encode between the channels.
     - `scripts/lookup_read.sh` (the path includes the wire to the encode)
   * - DR-51
     - The plan, the interface and the integration notes disagreed on `scan_en` in the functional mode (held at 0, or free), and the flow's constraints held `scan_mode`, which would have left the gated enable constant and without a buffer tree.
     - low
     - One rule in each document: outside the tester only `scan_mode` must be 0, the functional constraints hold `scan_en` at 0 where it has no effect, and the flow leaves `scan_mode` free.
     - sign-off timing in both modes, `scripts/scan_shift.sh`, the bench with `scan_en` toggling while `scan_mode` is 0
   * - DR-52
     - An `ENTRY_CMD` write is taken at an `hclk` edge while the mesh domain is ready. The mesh reset falls 1 ns later, in the write's data phase. The write ends OKAY, and the crossing reset clears its request, so the command is dropped.
     - medium
     - None in the logic: the OKAY answer is already presented when the reset arrives. The interface document states that such a command is dropped like a pending one, and that the ERROR answer covers every write whose address phase ends once the reset has reached the fabric domain.
     - `+test=mesh_reset` (an `ENTRY_CMD` read and an `INJECT` arm taken 1.1 ns before `mesh_rst_n` falls end OKAY and are dropped, and `ENTRY_LO`, `ENTRY_HI` and the other `INJECT` fields keep their values)
   * - DR-53
     - `STATUS.MESH_READY` falls one `hclk` edge after the crossing reset, so a write at that edge ends with ERROR while a read of `STATUS` at the same edge still returns 1.
     - low
     - The Resets section gives the order of the two edges.
     - `+test=mesh_reset` (with the fall 1.1 ns after an `hclk` edge in two resets, a write at the next edge ends with ERROR, and `STATUS` reads `MESH_READY` 1 at that edge and 0 at the edge after)

