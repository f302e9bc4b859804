Snoop filter slice: specification
=================================

The snoop filter slice tracks which private L2 caches of the 64 cores hold each line of one address-hashed sixty-fourth of physical memory, for the line's data and for its allocation tags. The chip has 64 slices, one per mesh tile. A slice receives requests from the mesh, looks them up in a 4,096-entry directory (8 ways by 512 sets, two banks of 256 sets), sends snoops to the caches that must give up or downgrade a copy, and returns a completion to the requester. It moves no line data. A 576-bit mesh data ring passes through the block with two register stages.

The directory follows the sparse directory of Directory Cache Design for Multi-Core Processor (section 1), with the sharer field of In-depth Analysis of L2-Cache-Based Directory Coherence Protocols (section 3.1.1) used in two ways: an exact owner pointer while one cache holds the line and a coarse vector of 16 groups of four cores once it is shared. What is seen at the ports, the flit formats, the request outcomes and the registers are in the interface document. This document gives the structure, the cycle rules of the pipeline, the clocks, the floorplan and the derivation of the main sizes.

Units
-----

====================== ===================== ==================================================================
unit                   module                contents
====================== ===================== ==================================================================
mesh ingress           `sf_ingress`          request queue (8 entries of decoded fields), snoop-response queue (8 entries), parity checks, credit return
conflict and recall    `sf_txn_table`        `TXN_ENTRIES` request entries, `RECALL_ENTRIES` recall entries, line match, wait chains, response counting, deferred completions
bank arbiter           `sf_arbiter`          single-issue choice among ready entries and entry commands, bank write hold, set interlock, egress reservations
lookup (two)           `sf_lookup`           four SRAMs of one bank, 8-way tag compare and hit encode, L-stage registers
state update (two)     `sf_update`           ECC check and correction, data-state and tag-state next state, victim choice, target mask, ECC encode, row merge and write
egress                 `sf_egress`           snoop queue and completion queue (4 entries each), credit counters, output registers
register block         `sf_regs`             AHB-Lite slave on `hclk`, mesh-domain error registers and counters, handshakes
ring stages            `sf_ring`             two register stages for 512 data and 64 sideband bits
wrappers               five modules          `sram_256x128`, `clock_gate`, `sync_2ff`, `reset_sync`, `scan_gate`
====================== ===================== ==================================================================

`TXN_ENTRIES` is 16 in the plan and may be set from 12 to 24. `RECALL_ENTRIES` equals `TXN_ENTRIES`, so that a burst of misses into full sets, each taking a victim, finds a recall entry for every open request and is taken at one request per cycle. A recall's responses can take longer to arrive than the request's acknowledgement, so a smaller pool would make misses wait while fewer than `TXN_ENTRIES` transactions are open.

Directory organization
----------------------

Bank b holds the sets with LA[6] = b. In each bank, SRAM m (m = 0 to 3) holds ways 2m and 2m+1 of every set of the bank, in row LA[14:7]: way 2m in row bits 63:0 and way 2m+1 in bits 127:64. This set-and-way-to-macro map is part of the hand-off and is the only place where a set and a way meet a macro instance (`u_lookup<b>/u_sram<m>/u_macro`).

The SRAMs have no write mask, so every directory write is a read-modify-write of the two-way rows. A pass reads all four SRAMs of its bank at the end of R and, unless it writes nothing, writes all four at the end of W, three cycles later.

Pipeline
--------

Every request passes the stages below on `mesh_clk`. The stage letter is the suffix of the stage's registers in the RTL.

===== ===== ==========================================================================================
stage cycle work
===== ===== ==========================================================================================
A     0     request flit written into the request queue
C     1     head of the queue: decode, reject check, line match against the table, entry allocated
R     2     arbiter issues one entry, drives the four SRAMs of its bank (address captured at the end of R)
L     3     SRAM read, tag compare and ECC syndrome of eight ways, hit encode, all eight ways registered
U     4     ECC check and correction, outcome, victim, next data and tag state, target mask, recall allocation
W     5     ECC encode, row merge, SRAM write (captured at the end of W), flit into the egress
\     6     first snoop or completion flit presented
===== ===== ==========================================================================================

Latency is counted in `mesh_clk` cycles from the cycle in which the request flit is presented (cycle 0) to the first cycle in which a snoop or completion flit of it is presented. The uncontended latency is 6, which is the limit, so no stage may be added. The egress is bypassed when its queue is empty and it holds a credit, and U stays one cycle.

Admission (C)
^^^^^^^^^^^^^

In each cycle the head of the request queue is taken if a request entry is free (as registered at the start of the cycle) and its bank and set are not held (see Update). It is given the lowest-numbered free entry and leaves the queue, and its credit is owed from the end of the cycle. A head that is not taken is not "in C" for any other rule. A rejected request (parity, opcode, slice) is written in the send state, with an error completion. Otherwise its line (LA[45:6]) is compared with every open request entry and every open recall entry. An entry that ends in this cycle counts as closed. If a match is found, the new entry waits behind the youngest matching entry (the tail of that line) and becomes the new tail. Otherwise it is written ready and is the tail of its line.

Issue (R)
^^^^^^^^^

At most one operation is issued in a cycle, to one bank. The candidates are a pending entry command from the register block, then the ready request entries in round-robin order: starting from the entry after the one last issued, or from entry 0 after reset, counting upwards and wrapping. The first candidate that meets all of these is issued:

- its bank holds no operation in W in this cycle (the SRAM cannot read and write on one edge);
- no operation of its bank with the same set is in L, U or W (set interlock, there is no data bypass);
- for a request entry only, a snoop slot and a completion slot are free.

Free slots of a queue are its depth (4) less the flits queued at the start of the cycle, less the request operations in L, U and W (each holds one reservation in each queue), less one in the completion queue if a deferred completion is sent in this cycle. W returns the reservation that it does not use by simply not queuing a flit. With requests alternating between the banks, the write of one bank always falls in a cycle in which the other bank issues, so the slice issues one request per cycle. That rate holds while these conditions hold: the mesh returns a credit for every flit in time to keep both egress queues empty, no pass sends a snoop (each deferred completion takes one issue slot), two requests of one bank issued two cycles apart are for different sets, and every completion is acknowledged within `TXN_ENTRIES` - 7 cycles of its presentation, so that fewer than `TXN_ENTRIES` transactions are open.

The requirements ask for one request per cycle with alternating banks under the last condition alone, and the slice misses that. The set interlock has no bypass, so a bank that repeats a set every second cycle takes a request only every fourth cycle, and each deferred completion takes an issue slot. In the workload (`+test=workload`, credits and acknowledgements prompt), 400 hits that cycle through eight lines in one set of each bank take 782 cycles (51%), and 400 requests of which one in four snoops take 498 cycles (80%). Over the workload's measured window, which holds both with the traffic that keeps to the conditions above, the rate is 75%. In both kinds the table fills to 12 entries with requests waiting to issue, while at most 10 and 7 entries are past issue.

Lookup (L)
^^^^^^^^^^

The four SRAMs of the bank return 512 bits. Each way's tag (bits 30:0 of the way) and data state are compared with the request's tag, and each way's syndrome and parity are computed from the uncorrected entry. A way hits when it matches and has no ECC error, since a hit in a way with an error is not trusted (that pass is replayed or the way is poisoned). The hit encode then takes the lowest-numbered hitting way. Its one-hot select, its way number and an any-hit bit are registered at the end of L, beside the raw 512 bits and the syndromes in the bank's way channels. The encode follows the check, so that a tag damaged into a copy of another way's tag never hides the true hit.

Update (U)
^^^^^^^^^^

U classifies the ECC result of all eight ways. It decides the pass outcome in this order:

1. any correctable error: correct the row, poison uncorrectable ways, replay;
2. else, with the uncorrectable ways taken as poisoned: the request's outcome from the interface document's table, on a hit way, or on a miss: error if the set holds a poisoned way, nothing for a non-allocating miss, the lowest invalid way, or a victim.

A victim is chosen as the interface document gives. The busy test uses the table as registered at the start of U and the line of the request taken in C for the same bank in that cycle (a rejected request has no line). The recall entry is written at the end of U, the lowest-numbered free one, so it is visible to C from the next cycle. The request queue keeps a copy of its head's set and tag for each bank, loaded with the head register, and each bank's busy test reads its own copy, so that the compare sits beside the bank's update unit. The free entry's line register is loaded with every request in U, allocated or not, and only the valid bit waits for the victim choice. A pass that needs a victim and finds every way busy or no recall entry free is a wait pass.

Each bank has one set hold. A wait pass that found every way busy, in a bank whose hold is free, takes the hold for its set at the end of U. C takes no request for a held bank and set. The hold is released at the end of the U cycle of the holding entry's next pass that is not a wait pass, or when that entry ends.

An entry command in U: a read returns the addressed way's raw 64 bits to the register block, writes nothing and logs nothing. The way is selected in W from the update unit's own copy of the command's way and registered beside the bank's rows, and the register block takes it, and ends the command, one cycle later. The register block lies in the centre column, across the slice from the rows, and the selection and that crossing do not fit in one cycle (run 9). A clear is a writing pass like a request pass (correct, poison, log), which also zeroes the addressed way if that way is poisoned after correction or uncorrectable in this pass.

Write (W)
^^^^^^^^^

W encodes the new entries, merges the set and writes all four SRAMs of the bank, except in a wait pass and for an entry read (which write nothing). Ways that the pass does not change are written as read, or corrected where U found a correctable error. An armed injection for this bank flips its bit or bits in the written row, after encoding. The pass then queues at most one snoop and at most one completion:

================================ ============================ ===========================================
pass                             flits queued at W            request entry after W
================================ ============================ ===========================================
completion, needs an ack         completion                   waits for the ack
completion, no ack               completion                   ends (freed)
snoop                            snoop                        counts responses (mask population)
victim taken                     completion and recall snoop  as for its own completion
replay (correctable error)       none                         ready, marked as replayed (the mark lasts until the entry ends)
wait pass                        none                         waits for any end, see below
================================ ============================ ===========================================

A wait pass makes the entry ready again at the first end of any request transaction or recall after the pass left U. If one ended in the cycle of U or of W, the entry is made ready at once.

Table events
^^^^^^^^^^^^

One snoop-response flit is taken from the head of its queue in each cycle. A snoop response decrements the count of its entry. When a request entry's count reaches zero, the entry moves to the send state. When a recall entry's count reaches zero, the recall ends. An acknowledgement ends its request entry.

In each cycle one entry in the send state sends its completion, if the completion queue has a free slot (as defined above, before the issue of the same cycle). The entry is chosen in round-robin order from the entry after the one that sent last, or from entry 0 after reset. A completion needing an ack then waits for it. Otherwise the entry ends.

When an entry or recall ends, the entry waiting behind it (at most one) is made ready, and every entry waiting for any end is made ready. Both take effect at the end of the cycle.

Egress
^^^^^^

Each egress has an output register and a queue of 4. In each cycle in which it holds a credit, the oldest flit (the queue head, else a flit arriving in that cycle) is loaded into the output register and presented in the next cycle, and one credit is spent. When the W flit and a deferred completion arrive in the same cycle, the W flit is older.

Hazards and how they are closed
-------------------------------

============================================== ==================================================================
hazard                                         rule
============================================== ==================================================================
read and write of one bank on one edge         no issue to a bank while it holds an operation in W
read of a set whose write is pending           set interlock over L, U and W
two requests for one line                      match at C, wait chains, one open request per line
request for a victim line                      victim choice skips open lines and the line in C of the same bank; the recall is visible to C from W
lost wake-up                                   an entry that ends in the cycle of the match counts as closed; a wait pass sees ends from its U cycle on
egress overflow                                issue reserves one slot in each queue; a deferred completion needs a free slot
completion before copies are given up          a pass that snoops sends no completion; it follows the last response
ECC replay loop                                one replay, then a correctable error counts as uncorrectable
============================================== ==================================================================

A request whose line matches an open recall cannot reach U: a victim is never an open line, and every later request for it waits at C. The RTL asserts this.

Clocks and resets
-----------------

=========== ========== =========== ==================
clock       port       period      uncertainty (setup, hold)
=========== ========== =========== ==================
mesh clock  `mesh_clk` 1.176 ns    35 ps, 8 ps
fabric      `hclk`     4.0 ns      120 ps, 8 ps
scan shift  both ports 10 ns       as above
=========== ========== =========== ==================

The two functional clocks are asynchronous. Every crossing goes through a `sync_2ff` two-flop synchronizer, either as a quasi-static value or as the request or acknowledge of a four-phase handshake whose data is held stable while it is sampled. Every crossing has a `set_max_delay` bound of one mesh period (1.176 ns), and the hold check between the clocks is removed.

========================= =============== ======================================================
crossing                  direction       scheme
========================= =============== ======================================================
`CTRL` enable and mask    none            used in the fabric domain only
mesh register access      fabric to mesh  four-phase handshake, address and write data held
entry command             fabric to mesh  four-phase handshake, bank, set, way and command held
injection                 fabric to mesh  four-phase handshake, bank, bits and position held
error flags (for irq)     mesh to fabric  sticky flags ORed, quasi-static level, `sync_2ff`
flags 1 to 7 (for irq)    mesh to fabric  `ERR_FLAGS[7:1]` ORed, quasi-static level, `sync_2ff`
mesh ready                mesh to fabric  level, `sync_2ff`
mesh reset                mesh to fabric  `reset_sync` on `hclk` resets the fabric end of every handshake
========================= =============== ======================================================

`mesh_rst_n` is synchronized by `reset_sync` (two flip-flops with asynchronous reset). Every mesh-domain flip-flop except the ring stages resets synchronously from the synchronized reset, because no ASAP7 scan flip-flop has an asynchronous reset. `hresetn` is synchronous and is used directly in the fabric domain. In `shift`, `scan_mode` bypasses each synchronized reset to its port.

The clock tree is built of LVT BUFx12 buffers, with its wires estimated and later routed on M4 to M7. At SS the LVT tree has about half the insertion delay of an RVT one, and so half the spread that 5% OCV adds. The scan chains keep the flip-flops of each clock gate together, so that few shift paths cross between a gated and a free branch of the tree.

The SRAM clock pins are taken off the mesh clock net before the tree is built, because the tree builder would otherwise balance them as a macro tree of their own. Afterwards each SRAM clock pin is driven by its own BUFx12 beside the SRAM, fed from the level of the free tree above its nearest leaf buffer at which the SRAM, at the fast corner, arrives nearest 35 ps ahead of the mean of the registers that drive its inputs. The SRAM needs 50 ps of hold on every input at every corner, and this lead covers most of it without hold buffers, while the read gains the same time at the compare.

Clock gates are instantiated through `clock_gate` on the registers that load under an enable (queue entries, table entries, stage registers of the data path). Its test enable is the scan enable, `scan_en` gated by `scan_mode` in `scan_enable_gate`, which also drives the SE pin of every scan flip-flop.

The tree builder puts the clock gates on a tree of their own, as it does macros, and balances it against the tree of the free flip-flops. Their clusters are held to four gates within 30 um and the register leaves to 12 sinks within 30 um, so that no clock gate or leaf hangs at the end of a long wire (run 9, run 10).

Four corrections follow the tree builder (`flow/post_cts.tcl`, `flow/clock_leaf_split.tcl`). The first three answer run 11's misses on `clocks`, which run 16 passed with them (27.5 ps of clock slew at TT, port registers within 56.7 ps of their mean at SS), and the fourth answers run 16's one setup miss:

- A leaf buffer that the builder pushed off an SRAM to the macro's edge, more than 15 um from the middle of its registers, moves onto the register nearest that middle, so that the long wire moves to the net above, which drives buffers only (run 11: 135.6 ps of clock slew at TT on row registers of `u_update1`).
- The port registers of a leaf that arrive more than 55 ps after the mean arrival at SS get one BUFx12 at their middle, fed from the level of the register tree above their leaf that brings them nearest the mean, since every port register must lie within 5% of the period (58.8 ps) of the mean (run 11: `u_regs.u_mesh.event_q[6]` at 77.0 ps). The levels are tried with every group on the same level, so the chosen mix is measured again and a group left more than 55 ps early moves one level down. A buffer for each register, as before, put 150 loads on one series buffer above the ungated tree in release 1.3's first runs and made every ungated register about 130 ps later, and groups allowed above the register tree's root chose the clock port's own net (runs 38 to 40). Read on run 15's stored global route with the flow's parasitic estimate (not a sign-off figure), the port registers of `mesh_clk` lay within 46.7 ps of their mean at SS, and those of `hclk` within 5 ps. Once routed, run 19's tree still put 83 port registers up to 68.6 ps after the mean at SS, which the repair on the routed block corrects (below).
- Before global routing, a leaf whose registers span more than 45 um (half perimeter) is cut at the widest gap between them, and the far group gets a copy of the leaf buffer fed from the same net. On run 15's tree 9 leaves qualified, the longest spanning 78.7 um with 85 to 96 ps of clock slew at TT on its global route; after the split and a new global route no clock pin read over 50 ps at TT (the same estimate).
- A clock gate whose registers arrive more than 30 ps before the mean of all registers at SS gets one to four BUFx12 in series ahead of its clock pin, as many as bring them nearest the mean. The tree builder balances the gates, which it treats as macros, against the free registers only coarsely, and run 16's global route had gated groups from 77 ps before to 32 ps after the mean. Its one setup miss at sign-off (-1.2 ps) ran from a free register into a gate clocked 186 ps earlier. On run 16's placed block, 10 gates took buffers and the stored global route met setup by 36.4 ps, against -23.4 ps (run 17).

The sign-off modes hold `scan_mode`, `scan_en` and `scan_in` by case analysis. In the functional mode `scan_en` stops at the scan enable gate, so its value there times nothing differently. The flow's own constraints leave `scan_en`, `scan_mode` and `scan_in` free, with 400 ps of input and output delay at the mesh period on the scan ports, so that the scan enable net gets a buffer tree and the shift paths get hold repair in the same passes as the functional ones. `scan_mode` gets no hold repair there, because it is static through a test.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, sized for 50% utilization at the start of placement. It is 280 by 140 um, with the core 1.08 um inside the die edge.

=============================== ==================== ======================================================================
region                          x, y (um)            contents
=============================== ==================== ======================================================================
west ring column                x 0 to 15            ring stage 1 (`u_ring_west`) beside the `ring_in` pins, which stand at y 86 to 138
bank 0                          x 15 to 118, y 0-84  SRAMs 0 to 3 flush with the south core edge, two facing pairs around 18 um way channels
centre column                   x 118 to 162, y 0-84 register block and synchronizers in a 25 um band at the south edge under their pins, closed to other logic above it
bank 1                          x 162 to 265, y 0-84 mirror image of bank 0
east ring column                x 265 to 280         ring stage 2 (`u_ring_east`) beside the `ring_out` pins
north band                      y 84 to 140          the ring wires, ingress under the `req` and `srsp` pins, conflict engine, egress under the `snp` and `cmp` pins, each bank's state update above its SRAMs
=============================== ==================== ======================================================================

The SRAM pins are on M4 along one long edge. In each pair the two SRAMs face each other across their way channel (orientations R180 and MX for bank 0, mirrored for bank 1), with the read data at the top nearest the update logic, and the backs of the two pairs abut. The way channel holds the L-stage registers, the tag compare of its four ways and their ECC syndromes, so that the 512 read bits of a bank stay inside the bank and only the registered row, its syndromes and the encoded hit cross to the north band. The hit bits of the four channels meet at the encode, whose registers the placer puts between the channels. The SRAMs carry a 2 um placement halo. Signals route on M2 to M7, and M8 and M9 carry power only. The ring wires cross the block in the north band, where M2, M4 and M6 are all free. Over an SRAM only M6 runs east-west, and the first placements showed that the 576 ring wires there, together with the nets from the centre column to the inner channels, overflowed it (runs 4 to 6 in runs/). The centre column above the register band is closed for the same reason, so that logic that talks to both banks sits in the north band and reaches the channels through their tops.

The 576 ring pins on each side stand in the 52 um above the SRAM rows, three bits to a row of cells. Each ring output is driven by its register, the inverter behind the register's QN output and one BUFx4f port buffer, packed in that order against the east core edge before global routing. Placement repair puts two or three more buffers between the inverter and the port buffer, and with those scattered around the column every ring bit crossed the column's busiest routing cells up to three times. In run 37 the east-west tracks there ran out by one track in 16 places and the global route stopped. Removing those buffers and packing the rest cut the nets across the busiest column from 1,924 to 1,405, and the next global route had no overflow (run 38).

The power grid has M1 and M2 rails, M5 and M7 vertical straps, M6 and M8 horizontal straps and M9 vertical straps. M5 straps over the SRAMs reach their M4 supply pins, and the block's supply pins are its M9 straps.

Sizes and margins
-----------------

============================== ================================================================================================
quantity                       derivation
============================== ================================================================================================
SRAM area                      8 x 16.72 x 84.0 um = 11,237 um2
standard-cell area             about 7,900 um2 after placement repair (6,476 um2 synthesized at 16 entries, run 4 in runs/)
core area at 50%               (11,237 + 7,900) / 0.5 = 38,270 um2, so 276.7 by 138.3 um at 2:1, rounded to the 280 by 140 um die
bank width                     4 x 16.72 + 2 x 18 = 102.9 um, in a 103 um region
north band height              140 - 84 = 56 um, for the table, the queues and the two update units
lookup read in L               35 uncertainty + 240 SRAM clock-to-output with derate + 10 wire + 300 parity of the 64-bit way (the tag compare and the syndrome in parallel) + 80 error test and match + 80 hit encode + 25 setup + 30 skew = 800 ps of 1,176 ps
latency                        A, C, R, L, U, W and the output register: first flit in cycle 6, the limit, with no spare stage
request queue                  8 entries, so the router can send a request every cycle across its credit loop
egress queues                  4 entries each, one per operation in L, U and W plus the output register's refill
transaction entries            `TXN_ENTRIES` = 12, the lowest legal value, gives the smallest placed size (see Placed size), and one request per cycle holds, under the conditions of Issue (R), while acknowledgements return within 5 cycles
response counter               7 bits, because a recall can target all 64 cores
repair margins                 80 ps of setup and 15 ps of hold on global-route parasitics, 25% of slew and capacitance (run 12)
============================== ================================================================================================

The repair margins come from timing run 11's block on its stored global route and after extraction, endpoint by endpoint (runs/12_calibration.rst). With 80 ps, no more than 5 endpoints that met on the global route missed once extracted, and most of that difference is the estimate of the clock nets, which puts the capture clock 41 ps and the launch clock 36 ps late on average. Hold at the fast corner lost at most 14.4 ps, and a repair to 240 ps of slew left no pin over the 320 ps limit. Fitting each layer's resistance and capacitance to the extracted totals made the estimate worse, so the layer values stay as the kit gives them. The repair in the route stage ends with legalization and an incremental route, which on run 11 left the stored route 100 ps worse than the repair's last figure, so a second round repairs on the stored route. It keeps every pin in place, by sizing and hold buffers only, because an incremental route detours the nets that it reroutes (run 14), and on run 15 the stored route then met setup by 24.7 ps and hold by 13.5 ps. In runs 19 and 20 the stored route met hold by 9.9 ps at FF and the extraction then read -9.8 ps, a loss of 19.7 ps, more than the 15 ps margin covers, so the repair on the routed block closes what remains.

The last misses are repaired on the routed block from its extraction (`flow/eco.tcl`), without moving a wire. A cell on a path under 5 ps of setup slack takes its SLVT twin, which has the same outline and pins, and a cell on a path under 8 ps of hold slack takes its next slower twin where its setup slack allows. The clock is then adjusted by the same kind of swap on clock buffers, which moves the arrival of every register below a buffer by a few ps. First, the buffers above a port register more than 55 ps from the mean arrival at SS take a faster twin when it is late, and a slower one when it is early, because the tree stage judges that distance on placement parasitics and the routed leaves of the east ring column came out up to 70 ps late (run 19). Then, where a path has no data cell left to swap (in run 19 the worst hold path was all RVT), one of the three nearest buffers above its launching or capturing register is swapped. Each clock swap is kept only if no other check drops under its margin at either corner, no register or SRAM clock pin exceeds 60 ps of slew and, for the hold and setup swaps, no port register lies below the buffer. Inserting cells on the routed block was tried twice (runs 11 and 13) and stopped both times in detailed routing with DRT-1231 on a pin of an unchanged register, so the default repair inserts none (`ECO_REPAIR=2` does).

What the in-place repair cannot mend is repaired next with new cells, each group of whose nets is routed in a window of its own while every other wire of the block stays as it was (`flow/eco_local.tcl` and `flow/route_local.tcl`, release 1.1's window router). An endpoint under 3 ps of hold slack gets the first delay cell, from BUFx2 up to HB4xp67, that lifts it over 3 ps while its setup slack stays over 5 ps. The driver of a net with a pin over the slew limit first takes a stronger buffer or inverter of its own function, and where the wire rather than the driver makes the slew, the loads over the limit get a BUFx4f at their centre. Spacer cells within 3 um of each new or resized cell are removed, so that the window's legalization finds room in rows that filler placement had closed, and the window fills them again. On run 40's block this was one hold cell on a scan link, one inverter and one buffer for two nets over the slew limit (runs/41_local_repair.rst).

The lookup read of the released block (run 20, as run 19) took 239.8 ps in the SRAM, 142.0 ps in wires and 259.5 ps in logic on bank 0, with 510.2 ps of slack at SS, and had 589.9 ps of slack on bank 1 (`scripts/lookup_read.sh`). In run 11 the wire was 323.6 ps on bank 0, most of it the SRAM output net into the way channel (289.5 ps). Both are far over the 10 ps of the budget above, and the read still meets its cycle.

The first clock tree (run 7 in runs/) needed 4,910 hold cells, against 3,000 in the plan's estimate, and gave 62,056 instances. With the LVT tree, the SRAM clock lead and the chains ordered by clock gate (run 8), it needed 1,185 and gave 57,629. Global routing keeps a reserve of 0.15 on M6 and 0.25 on the other signal layers. The kit has no antenna rules, so the flow runs no antenna repair, and the sign-off antenna check stands.

Placed size
^^^^^^^^^^^

The block is planned at about 61,000 placed instances with `TXN_ENTRIES` = 12, fill cells excluded and the eight SRAMs included, and at most 25% of its standard cells are SLVT. The first estimate of about 50,000 was exceeded at every legal value of `TXN_ENTRIES` with nothing padded or cut (runs/txn_entries.rst). Most of the excess is synthesized logic, because the busy test of victim choice compares eight ways with every open entry, each bank has its own copy of the U-stage logic and the recall pool is as large as the request table. The figure was corrected at RTL freeze from the counts of run 11, given below at each stage of the flow.

========================================================== ========= ============== =========
part                                                       added     total, run 11  planned
========================================================== ========= ============== =========
synthesized cells, eight SRAMs included                    46,242    46,242
taps (1,109) and end caps (4,394)                          5,503     51,745         52,000
port buffers and global placement                          1,839     53,584         54,000
placement repair                                           3,229     56,813         57,000
clock tree (1,593) and hold repair                         2,915     59,728
repair and hold cells after global routing                 1,062     60,790         61,000
========================================================== ========= ============== =========

Repair, clock tree and hold thus add about 9,000 instances to the synthesized cells, of which 1,776 are hold cells. The size check (`scripts/check_size.sh`) holds a database within 5% of the planned figure for its stage: 52,000 in the floorplan, 54,000 after global placement with its port buffers, 57,000 after placement repair and 61,000 once the clock tree is built. Global placement without its timing-driven passes, as CI runs it, keeps the synthesized buffers that the timing-driven placer removes (3,917 in run 11), and read 54,933 at f4de420.

The SRAMs have a typical timing view only, so their arcs are timed with a 10% derate against 5% on cells and nets, and the figures that rest on them are estimates.

Hand-off timing views
---------------------

The parent times the block through Liberty models, one for the late and one for the early analysis at each of SS and FF, and through constraint views that need no other file. OpenROAD's `write_timing_model` writes the model cell from the block's analysis in one session a corner, but it has no option for derates (only the scene, library and cell name), and its arcs come out nominal even from a session that holds the derates of the constraints: in run 20's read-back the writer's input checks agreed with the block timed without derates to 0.1 ps, and were optimistic by up to 43.8 ps against the block with them. It also writes one table for each output arc, while an output's latest and earliest arrivals come from different paths and from different ends of the Liberty capacitance ranges (`snp_flit[40]` at SS: 503.6 ps latest and 431.9 ps earliest in the block's derated analysis). No single table serves the parent's setup and hold together.

The hand-off stage therefore corrects the writer's model from the block's own analysis (flow/handoff_correct.tcl). The block is read as the sign-off reads it: Liberty, database, the func constraints without the input driver, then the parasitics. Every port that the block times is timed there with the block's derates, from the edge at its clock port, for each clock and edge: the earliest and latest arrival at an output, and the setup and hold slack at an input with its input delay set to 0. The writer then runs in the same session, with the constraints' 4 fF taken off the outputs, because its output tables are indexed by the parent's load and would otherwise count the 4 fF twice. The writer's model is timed alone in a top of its own under the same constraints, with no derate on the model cell. Each arc's tables move by the difference at its port, clock and edge: setup and hold checks in both models, output delays to the latest arrival in the late model and to the earliest in the early one. Away from the constraints' 4 fF, each output table's change with the load is scaled by the block's own growth of that arrival between 4 fF and 24 fF over the writer's, at its port, clock, edge and end. The writer takes an output delay from the output buffer's table at the total load and leaves out the resistance of the wire from the buffer to the pin, and the block derates the buffer, so the growth in the block is 0.96 to 2.6 times the writer's at SS and up to 4.6 times at FF (`ring_out_data[322]`, 1.19 kohm of wire, run 25). Release 1.0.1's stage scaled the tables by the derate alone, and its models were up to 8.7 ps early at 16 fF. Transition tables and the clock tree arcs stay as written. The correction is exact at the conditions of the comparison (no input driver, 4 fF on each output) and at 24 fF, and the read-back compares the outputs at 2 and 16 fF as well.

An input whose worst path ends at a pin where case analysis stops it, rather than at a register, has no check that a model can carry. `mesh_rst_n` is the one such port: its worst path in the block ends at the input of the reset bypass gate, whose other input `scan_mode` holds constant, with 1,147.1 ps of its 1,176 ps bound left at SS. The models and their comparison with the block therefore take the checks at registers.

The port budgets count from the register nearest the mean clock arrival, which the constraints find at each corner with a procedure of the sign-off installation. That register differs between the corners (`u_egress.g_snp_entry[1].entry_q[77]` for `mesh_clk` at SS, `u_txn_table.g_recall[3].line_q[38]` at FF), so the hand-off writes each mode at each corner with its registers named, and with the driving cell and load of the block's own constraints. In shift the mean counts the gated registers, which OpenSTA clocks only once the kit's clock gates lose the condition on their clock arc (integration notes), so the stage finds the registers on copies of the kit's clock gate libraries without it, as the sign-off reads them.

Corrected-error interrupt mask
------------------------------

Release 1.1 adds `CTRL.CE_IRQ_MASK` (interface document, Error interrupt) as an ECO on release 1.0's final database: the RTL, bench, model and documents of the change are eco/ce_irq_mask.patch, and release 1.0's RTL and flow stay as they are. The patched RTL is synthesized as the flow synthesizes, and a proof between its netlist and release 1.0's finds the registers whose next state changed: 4 new (`u_regs.u_fabric.ce_irq_mask_q`, `u_regs.u_mesh.err_action` and the two stages of `u_regs.u_sync_err_action`) and 25 changed (`u_regs.u_mesh.first_q[16:0]`, `u_regs.u_fabric.err_irq`, `u_regs.u_fabric.hrdata[1]` through the `CTRL` read, and `err_way[2:0]` of both update units). Every other register, SRAM input, clock gate enable and output but `scan_out` was proved equal.

The cones of those registers, back to register outputs and ports, are copied from the new netlist into the database. As copied they hold 432 gates (99 of them buffers) and the 4 flip-flops, 436 cells, which is the ceiling on added cells. Copied gates keep none of the database's names, so the copy is cut wherever a net of the cone was proved equal to a net that the database already has (by random simulation for candidates, then a Yosys miter solved by ABC for each pair: 149 of 159 candidates proved, 86 cuts used, among them six register output inverters and the `CTRL` write decode). That leaves 163 gates and 4 scan flip-flops to add, and 130 gates of the old cones drive nothing and are removed. The ECO's sign-off configuration holds it to these figures: no cell of release 1.0 moved, at most 436 cells added and at most the 130 gates of the old cones removed. The cells of the update units' `err_way` cones go beside those registers in the north band, since their inputs come from the way channels of the banks, and the rest beside the register block at the south edge. No existing cell moves. The new flip-flops take the nearest leaf of their clock tree and join chain 7 (`err_action`, `mesh_clk`) and chain 15 (the three on `hclk`), each inside its chain, so no chain ends on a synchronizer's first stage.

Only the new and changed nets are routed, in windows cut out of the block around each group of new cells, and written back; every other wire stays. The detailed route of the whole block after inserting cells had stopped twice with DRT-1231 on a pin of an unchanged net (runs 11 and 13), after about 30 minutes and 26 GB, and a window route of a trial edit ended with no violation in 8 minutes and 3.9 GB. Nets whose M2 wires or low vias lie over a new cell are routed again with the changed nets, and every other net in reach of the window is held as fixed wire. The router counted no violation in any window of run 22, but the sign-off found one corner spacing on M2 between a net that the router had moved and a held net at the neighbouring pin of the same cell, so the two nets that it names (eco/reroute_nets.txt) are routed again together in a window of their own after the three windows.

Release 1.0's repair stage then runs on the extracted result with the change of eco/repair.patch, which passes over a clock buffer that has no faster twin. `make signoff` applies the ECO after release 1.0's sign-off and runs the ECO's sign-off configuration, its hand-off views and read-back, and the project's own checks on the ECO's database (scan shift of every chain with the new lengths, four-state reset on the patched RTL, size, lookup read and floorplan).

900 MHz grade
-------------

Release 1.2 is a faster grade of the slice: `mesh_clk` at 1.111 ns in func, from release 1.1's RTL (the patched copy, unchanged), with `TXN_ENTRIES` = 12, the same eight SRAMs and release 1.0's outline, pins and pin order, so that the chip can place either grade in the same tile. Its limits are the specification's limits for the grade (signoff/snoop_filter_900.limits.toml): the crossing bound is one mesh period, 1.111 ns, and every other limit is release 1.0's, the port budgets of 470 ps, 650 ps and 2.0 ns at their absolute values included. Latency in cycles does not change. The grade is the flow variant `f900` (flow/config_900.mk for synthesis, flow/cts_900.mk for the tree stage and later), with its own constraints (constraints/snoop_filter_900.func.sdc and .shift.sdc, which differ from release 1.0's in the mesh period and the crossing bound only) and its own sign-off configuration, whose `[frozen]` table holds ports, pins, pin order and outline to release 1.0's floorplan.

What the grade must reach
^^^^^^^^^^^^^^^^^^^^^^^^^

=============================== ===============================================================================================
quantity                        derivation
=============================== ===============================================================================================
internal paths                  1,111 - 35 uncertainty = 1,076 ps from clock edge to capture, 65 ps less than at 850 MHz
north inputs and outputs        1,111 - 470 - 35 = 606 ps inside the block after the 470 ps budget outside it
ring, west pins to first column 1,111 - 650 - 35 = 426 ps from a `ring_in` pin to `u_ring_west`, the same from `u_ring_east` to a `ring_out` pin
AHB and interrupt               4,000 - 2,000 - 120 = 1,880 ps, unchanged (`hclk` stays at 4 ns)
crossings                       bounded to 1,111 ps, 65 ps less than release 1.0's bound
lookup read in L                release 1.0's +510.2 ps at SS on bank 0 less 65 ps, about +445 ps
power                           release 1.0's 51.9 mW at TT, its dynamic part scaled by 1,176 / 1,111: about 54.9 mW
IR drop                         release 1.0's 0.92% scaled with the power: about 0.97%, against 3%
port register skew              at most 5% of the period, 55.5 ps at SS; the tree stage and the routed repair act at 51.7 ps,
                                3.8 ps under the limit as release 1.0's 55 ps stood under its 58.8 ps
clock slew                      at most 60 ps at TT, unchanged
hold at FF                      closed at the stored route with 25 ps of margin: release 1.0's stored route met hold by
                                9.9 ps and extraction took 19.7 ps, so 25 ps leaves 5 ps after it
=============================== ===============================================================================================

The port figures were measured, not only derived. `make grade-paths` times a database under the grade's constraints at SS, on extracted parasitics where given and otherwise on a global route of its own. On release 1.0's routed database with its extraction (run 25) at 1.111 ns, the north inputs had +10.0 ps (`srsp_flit[30]` into the head parity check of `u_ingress`), the ring inputs +94.3 ps, the ring outputs +66.6 ps and the north outputs +370.6 ps, and on release 1.1's database +24.6, +108.9, +51.8 and +370.6 ps. The north and ring inputs thus have far less than the 134 to 176 ps that release 1.0's port paths less 65 ps would suggest: the parity check of a head flit and the hold buffers on the ring inputs, which the inputs' 0 ps minimum delay needs against a ring column clocked after the mean, use most of their budget. Both are met, and neither has room to give.

Starting point and budget
^^^^^^^^^^^^^^^^^^^^^^^^^

On release 1.0's extracted database the grade's worst internal path missed by 34.2 ps (`u_lookup1.g_channel[1].g_way[0].syndrome_q[0]` to `u_update1.new_entry_w[36]`, 44 endpoints under 0), and on release 1.1's, the ECO's, by 61.6 ps (`u_update1.op_u[0]` to `u_update1.pointer[1]`, 102 endpoints). Neither layout was built for the grade.

Run 28 took the patched RTL at 1.111 ns through the flow of release 1.0 with the grade's constraints to the stored-route repair. Synthesis mapped for 1,111 ps. After the tree, the repair on placement parasitics reached +24.4 ps with 796 endpoints under its 80 ps margin (release 1.0 reached its margin), and with the hold repair at 25 ps of margin the stage took the block from 56,238 placed instances to 62,828, of which 4,649 are hold buffers, 3,105 of them before a scan input (release 1.0's tree stage added 2,915 instances in all, 1,593 of them the tree's). The first repair on the global route went from -136.7 to -66.6 ps, and the stored route read -67.8 ps of setup and 14.2 ps of hold at FF; the sizing round on the stored route ended at -67.5 ps and 12.8 ps. Timed on a global route of its own, the database had 28 endpoints under 0, 26 of them the address inputs of bank 1's SRAMs behind `u_regs.u_mesh.entry_cmd_set[4]`, the register block's command register, and one the ECO's `u_update1.err_way[0]` (-17.8 ps). The register block's leaves, at the south end of the centre column, arrived up to 127 ps after the mean register arrival on that global route, so the command registers launched late, while bank 1's SRAMs, clocked 35 ps ahead of their drivers at FF, were 52 to 66 ps ahead of them at SS, where the long wire to their clock buffer slows less than the registers' buffers do.

The grade therefore needs about 100 ps at the stored route: the -67.5 ps of run 28, and the 31 ps or more that extraction took from release 1.0's stored route, which closed at +36.4 ps there and +30.8 ps at sign-off. The means, by the stage that can apply them:

- the tree (run 29): leaves of the ungated tree more than 40 ps after the mean at SS are fed from up to two levels higher, when the paths into their registers keep their setup slack (`LEAF_LATE_PS`). This aims at the 60 to 100 ps that the register block's late leaves cost the SRAM address paths.
- buffering and restructuring in the first repair on the global route, as release 1.0's flow does, where cells can still be inserted.
- sizing within the footprint on the stored route, as release 1.0's flow does.
- on the routed block, threshold-voltage twins and clock buffer swaps only, which insert nothing; the SLVT share may rise to the specification's 25%. Run 28 ended at 10.2%.
- if the SRAM address paths still bind: a smaller SRAM clock lead, which the lookup read's 445 ps can pay, at the price of hold cells on the SRAM inputs at FF.

A swap on the routed block that costs FF hold is taken only if it leaves 8 ps of FF hold, because the tree and threshold-voltage changes are all made at or before the stored-route repair, where hold buffers can still go in.

Runs 29 to 31 tried the tree's means (runs/, records 29 to 31). Hanging each late leaf on a net two levels up (run 29) put ten long branches on one trunk net and ended the global route with overflow. A BUFx12 of its own for each group of late leaves, at the group's middle and fed from one or two nets higher (runs 30 and 31), brought the register block 40 ps nearer the mean and the stored route from -67.5 ps to -29.8 ps (run 30) and -13.6 ps (run 31, which also keeps a group where no level helps), with no overflow. Feeding each group through a second buffer beside its feed net's driver (run 32) made the repair after the tree far worse, so the stage went back to run 31's.

The ring columns were then read as late, up to 75 to 81 ps after the mean on a global route of run 31's own. Run 34's reading found the cause: the whole ungated tree, which clocks both ring columns, the register block's command registers and part of the transaction table, arrives 62 ps after the gated branches at the end of the tree stage and 86 ps after them on the route, below four buffers in series that the tree builder puts at its top. Taking two of them out (run 34) balanced the two trees, gained about 30 ps of setup at the stored route (+19.9 ps), and cost FF hold and one track of overflow by the east pins, so it was not taken (runs/34_grade_ungated_tree.rst).

Run 33 took run 31's stored route through the detailed route and the in-place repair on the routed block. Routing and extraction took 53 ps (-66.9 ps at SS), and the in-place repair won it back with 80 SLVT twins and RVT clock buffers for bank 1's four SRAMs. On the sign-off's own extraction setup and hold are met at every corner (+6.4 ps at SS, +8.0 ps at FF), and the port register skew is 47.2 ps at SS against 55.5 ps: on extracted parasitics the ring columns lie within the limit, and the repair's port window moved three clock buffers for ten port registers outside 51.7 ps. What the in-place repair cannot mend is 8 pins of one 107 um net over the slew limit (up to 346 ps against 320 ps), whose driver is already SLVT, so the grade's flow follows it with a repair that inserts cells and routes what they touch (runs/33_grade_routed.rst).

Size. Run 28 placed 64,242 instances at the stored route, 5.3% over the plan's 61,000 (Placed size), and the excess is the hold repair at 25 ps of margin: the stored route holds 5,636 hold buffers, 3,199 of them before a scan input, where release 1.0's flow, at 15 ps, needed 1,776 hold cells in all (run 11). The grade is held to the same plan and the miss stands until a run closes it: run 30's stored route held 64,036 instances, within 5%, and run 31's 64,083, 33 over, which run 33's routed block keeps, since the in-place repair inserts nothing.

Verification
------------

The protocol and the pipeline are model-checked in Murphi (`make model`), the reference model in model/ predicts every output flit and its cycle, and the testbench in tb/ compares the RTL with it. The models, their sizes and what they leave out are described in formal/README.rst.
