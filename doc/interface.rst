Snoop filter slice: interface
=============================

The slice is connected to the mesh router of its tile, to the AHB-Lite fabric and to the tester. Its behaviour at these ports is specified here in enough detail for a testbench written from this document alone to predict each output flit, its contents and the cycle in which it appears.

Ports
-----

All outputs are driven by flip-flops and all inputs are captured by flip-flops, except `mesh_rst_n`, `hresetn` and `slice_id`.

===================== ====== ======= ======== =====================================================
port                  dir    width   clock    use
===================== ====== ======= ======== =====================================================
`mesh_clk`            in     1                mesh clock, 850 MHz
`mesh_rst_n`          in     1       async    mesh reset, low active, synchronized inside
`hclk`                in     1                fabric clock, 250 MHz, asynchronous to `mesh_clk`
`hresetn`             in     1       `hclk`   fabric reset, low active, synchronous
`slice_id`            in     6       static   slice number strap, stable while `mesh_rst_n` is high
`req_valid`           in     1       mesh     request flit present
`req_flit`            in     144     mesh     request flit
`req_credit`          out    1       mesh     one request queue slot returned per cycle high
`srsp_valid`          in     1       mesh     snoop-response flit present
`srsp_flit`           in     72      mesh     snoop response or completion acknowledgement
`srsp_credit`         out    1       mesh     one snoop-response queue slot returned per cycle high
`snp_valid`           out    1       mesh     snoop flit present
`snp_flit`            out    144     mesh     snoop flit
`snp_credit`          in     1       mesh     one snoop credit returned by the router per cycle high
`cmp_valid`           out    1       mesh     completion flit present
`cmp_flit`            out    72      mesh     completion flit
`cmp_credit`          in     1       mesh     one completion credit returned per cycle high
`ring_in_data`        in     512     mesh     mesh data ring, west side
`ring_in_side`        in     64      mesh     ring sideband, west side
`ring_out_data`       out    512     mesh     mesh data ring, east side, two cycles later
`ring_out_side`       out    64      mesh     ring sideband, east side, two cycles later
`hsel`                in     1       `hclk`   AHB-Lite slave select
`haddr`               in     8       `hclk`   byte address within the register space
`htrans`              in     2       `hclk`   transfer type
`hwrite`              in     1       `hclk`   write transfer
`hsize`               in     3       `hclk`   transfer size
`hready`              in     1       `hclk`   previous transfer on the bus has ended
`hwdata`              in     32      `hclk`   write data
`hrdata`              out    32      `hclk`   read data
`hreadyout`           out    1       `hclk`   transfer done
`hresp`               out    1       `hclk`   0 OKAY, 1 ERROR
`err_irq`             out    1       `hclk`   error interrupt, level, high active
`scan_en`             in     1       test     scan shift enable, acting only while `scan_mode` is 1
`scan_mode`           in     1       test     scan mode, 0 in functional mode
`scan_in`             in     16      test     scan chain inputs
`scan_out`            out    16      test     scan chain outputs, 0 while `scan_mode` is 0
===================== ====== ======= ======== =====================================================

All mesh channel ports are on the north edge, the ring on the west (in) and east (out) edges, and the rest on the south edge. The integration notes give the pin order.

Mesh channels
-------------

Flit transfer and credits
^^^^^^^^^^^^^^^^^^^^^^^^^

A flit is transferred in each `mesh_clk` cycle in which its valid is high. Because there is no ready signal, a sender may only send while it holds a credit. One credit is one slot in the receiving queue, and each cycle in which a credit output is high returns one credit.

The slice receives on two channels. The request queue and the snoop-response queue each have 8 slots. Each receiver keeps a count of credits owed. The count is 8 at the start of the cycle of the first credit pulse (see Resets). It grows by one at the end of each cycle in which a flit leaves the queue, and a credit pulse is presented in each cycle in which the count (as registered at the start of the cycle) is above zero, which takes one from it. The slice therefore returns 8 credits in the 8 cycles from its first credit pulse, and after that one credit in the cycle after each flit leaves a queue while nothing else is owed. A sender must not send more flits than it holds credits. A flit that arrives while its queue holds 8 flits at the start of the cycle is dropped and logged as `ERR_FLAGS.OVERRUN`.

The slice sends on two channels and starts with no credits after reset. It counts credit pulses from the first cycle after the synchronized release of `mesh_rst_n`. Pulses that arrive during the directory initialization are therefore kept. It sends a snoop only while it holds a snoop credit and a completion only while it holds a completion credit. A credit pulse in cycle t can be spent from cycle t+1. Each counter holds at most 15 credits. A pulse that would make the count, after the credit spent in the same cycle, exceed 15 is ignored and logged as `ERR_FLAGS.OVERRUN`.

The slice and the router leave reset through separate synchronizers, and their releases can differ by a few cycles. The router must present its first credit pulse no earlier than 16 `mesh_clk` cycles after its release, and the two releases must lie within 8 cycles of each other, in either order. A pulse then cannot reach a slice still in reset, and the first pulse of the slice, 257 cycles after its synchronized release, cannot reach a router still in reset.

Flit protection
^^^^^^^^^^^^^^^

Each flit has a payload (128 bits on the 144-bit channels, 64 bits on the 72-bit channels) followed by one even-parity bit per payload byte. Parity bit i is the XOR of payload bits 8i to 8i+7. Payload bits that are not assigned below are reserved. The slice sends them as 0 and ignores their value on input, although they are still covered by the parity check.

Request flit (`req_flit`)
^^^^^^^^^^^^^^^^^^^^^^^^^

======== ======= ==============================================
bits     name    meaning
======== ======= ==============================================
3:0      opcode  request kind, see below
9:4      core    requesting core (0 to 63)
21:10    tag     requester's transaction tag, returned in the completion
67:22    line    line address LA[45:0] (physical address bits 51:6)
127:68           reserved
143:128  parity  byte parity of bits 127:0
======== ======= ==============================================

==== =============== ==============================================================
op   name            meaning
==== =============== ==============================================================
0    `RD_SHARED`     read data, a shared copy is enough
1    `RD_UNIQUE`     read data for writing
2    `UPGRADE`       the requester holds a shared copy and wants to write
3    `TAG_RD_SHARED` read the line's allocation tags
4    `TAG_RD_OWNED`  read the allocation tags for writing
5    `TAG_RELEASE`   the requester gives up its allocation tags and keeps its data
6    `EVICT`         the requester has dropped its data and tags
7-15                 reserved
==== =============== ==============================================================

Snoop-response flit (`srsp_flit`)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

======= ====== =================================================
bits    name   meaning
======= ====== =================================================
1:0     kind   1 snoop response, 2 completion acknowledgement, 0 and 3 reserved
7:2     core   responding core
13:8    id     the slice's transaction id from the snoop or completion
63:14          reserved
71:64   parity byte parity of bits 63:0
======= ====== =================================================

Snoop flit (`snp_flit`)
^^^^^^^^^^^^^^^^^^^^^^^

======== ======= ==================================================
bits     name    meaning
======== ======= ==================================================
3:0      kind    snoop kind, see below
9:4      slice   `slice_id`
15:10    id      transaction id: request entry e is e, recall entry r is 32 + r
61:16    line    line address LA[45:0]
63:62            reserved
127:64   targets one bit per core, bit c set if core c must respond
143:128  parity  byte parity of bits 127:0
======== ======= ==================================================

The mesh delivers a copy of the flit to each core named in `targets`. Each target returns a single snoop response carrying the `id` of the flit.

==== =============== ============================================================
kind name            the target must
==== =============== ============================================================
1    `DOWN_DATA`     downgrade its data to shared and keep its allocation tags
2    `INV_DATA`      drop its data (no tags are cached for the line)
3    `INV_TAG`       drop its allocation tags and keep its data
4    `INV_BOTH`      drop its data and its allocation tags
5    `DOWN_TAG`      downgrade its owned allocation tags to shared
==== =============== ============================================================

Completion flit (`cmp_flit`)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

======= ========= ====================================================
bits    name      meaning
======= ========= ====================================================
3:0     opcode    the request's opcode
9:4     core      the requesting core, which the mesh delivers it to
15:10   slice     `slice_id`
27:16   tag       the request's tag
32:28   id        transaction id, to be returned in the acknowledgement
34:33   data      data state granted: 0 none, 1 exclusive, 2 shared
36:35   tags      tag state granted: 0 none, 1 shared, 2 owned
37      error     the request failed and granted nothing
38      ack       the requester must acknowledge this completion
63:39             reserved
71:64   parity    byte parity of bits 63:0
======= ========= ====================================================

A completion that grants a data or a tag state has `ack` set. The requester must return exactly one completion acknowledgement with the completion's `id`, and the line stays blocked in the slice until it arrives. Completions of `TAG_RELEASE` and `EVICT`, and any completion with `error` set, grant nothing and need no acknowledgement.

Directory and coherence
-----------------------

Address map
^^^^^^^^^^^

A line belongs to the slice whose number is LA[5:0] XOR LA[11:6] XOR LA[17:12] XOR LA[23:18] XOR LA[29:24] XOR LA[35:30] XOR LA[41:36] XOR {00, LA[45:42]}. A request whose line does not belong to `slice_id` is rejected (see Rejected requests). Within the slice, LA[6] selects the bank, LA[14:7] the set within the bank and LA[45:15] is the stored tag.

Entry
^^^^^

Each directory entry has 64 bits, of which 57 are payload and 7 are check bits.

======= ============ ========================================================
bits    field        meaning
======= ============ ========================================================
30:0    tag          LA[45:15]
32:31   data state   0 invalid, 1 exclusive, 2 shared, 3 poisoned
48:33   sharers      owner core in bits 38:33 if exclusive (bits 48:39 zero), coarse vector if shared (bit g for cores 4g to 4g+3)
50:49   tag state    0 none, 1 shared, 2 owned (3 is never written)
56:51   tag owner    the core that owns the tags while the tag state is owned, else 0
63:57   check        SEC-DED check bits
======= ============ ========================================================

An entry of all zeros is invalid and has correct check bits. The check bits form an extended Hamming code. Number the 63 code positions 1 to 63. Check bit k (k = 0 to 5, entry bit 57+k) sits at position 2^k, and payload bit j (0 to 56) sits at the (j+1)-th position that is not a power of two (payload bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9, and so on). Check bit k is the XOR of all payload bits whose position has bit k set. Entry bit 63 is the XOR of entry bits 62:0. On a read, the syndrome s is the XOR of the positions of all set bits among entry bits 62:0 (a 6-bit value), and p is the XOR of all 64 bits. s = 0 and p = 0 is a clean entry. p = 1 is a correctable error in the bit at position s (entry bit 63 when s = 0). s not 0 with p = 0 is an uncorrectable error.

The holders of an entry are its owner if it is exclusive, and all cores of each group whose sharers bit is set if it is shared. The holders are a superset of the cores that hold the line. The cores that may hold the line's tags are the holders, and the tag owner is always among them. In a target mask for a request, the requesting core is always removed.

A way hits when its data state is exclusive or shared and its tag equals LA[45:15]. An invalid or poisoned way never hits.

Request outcomes
^^^^^^^^^^^^^^^^

R is the requesting core, O the exclusive owner, T the tag owner, and g(c) = c / 4 the group of core c. t(R) is the tag state that the entry gives R before the pass: owned if the tags are owned and T = R, shared if the tags are shared and R is a holder, and none otherwise. A data request never changes the requester's own tags. "Completion" without a note means that the completion is sent in the same pass, and "after responses" that a snoop is sent in the pass and the completion follows the last response (see Timing). A grant is the requester's new state. A miss with no invalid way in the set takes a victim first (see Replacement). A line that is not present and a line whose entry no longer names R are treated alike where the table says "R not a holder".

=============== ===================================== ============================ ================================================= ===========================
request         entry found                           snoop                        new entry                                         completion grants (data, tags)
=============== ===================================== ============================ ================================================= ===========================
`RD_SHARED`     miss                                  none                         exclusive, owner R, tags none                     exclusive, none
`RD_SHARED`     exclusive, O = R                      none                         unchanged                                         exclusive, t(R)
`RD_SHARED`     exclusive, O not R                    `DOWN_DATA` to O             shared, bits g(O) and g(R), tag fields unchanged  shared, none, after responses
`RD_SHARED`     shared                                none                         bit g(R) added                                    shared, t(R)
`RD_UNIQUE`     miss                                  none                         exclusive, owner R, tags none                     exclusive, none
`RD_UNIQUE`     exclusive, O = R                      none                         unchanged                                         exclusive, t(R)
`RD_UNIQUE`     exclusive, O not R                    inv to O                     exclusive, owner R, tags none                     exclusive, none, after responses
`RD_UNIQUE`     shared                                inv to holders except R      exclusive, owner R, tags t(R), T = R if owned     exclusive, t(R), after responses
`UPGRADE`       any                                   as `RD_UNIQUE`               as `RD_UNIQUE`                                    as `RD_UNIQUE`
`TAG_RD_SHARED` R not a holder                        none                         unchanged                                         error
`TAG_RD_SHARED` R holder, tags none or shared         none                         tags shared                                       d(R), shared
`TAG_RD_SHARED` R holder, tags owned, T = R           none                         unchanged                                         d(R), owned
`TAG_RD_SHARED` R holder, tags owned, T not R         `DOWN_TAG` to T              tags shared, tag owner 0                          d(R), shared, after responses
`TAG_RD_OWNED`  R not a holder                        none                         unchanged                                         error
`TAG_RD_OWNED`  R holder, tags none                   none                         tags owned, T = R                                 d(R), owned
`TAG_RD_OWNED`  R holder, tags shared                 `INV_TAG` to holders exc. R  tags owned, T = R                                 d(R), owned, after responses
`TAG_RD_OWNED`  R holder, tags owned, T = R           none                         unchanged                                         d(R), owned
`TAG_RD_OWNED`  R holder, tags owned, T not R         `INV_TAG` to T               T = R                                             d(R), owned, after responses
`TAG_RELEASE`   tags owned, T = R                     none                         tags none, tag owner 0                            completion, no grant
`TAG_RELEASE`   any other                             none                         unchanged                                         completion, no grant
`EVICT`         exclusive, O = R                      none                         invalid (all zero)                                completion, no grant
`EVICT`         shared, tags owned, T = R             none                         tags none, tag owner 0                            completion, no grant
`EVICT`         any other                             none                         unchanged                                         completion, no grant
=============== ===================================== ============================ ================================================= ===========================

d(R) is exclusive if the entry is exclusive and shared if it is shared. "inv" is `INV_DATA` when the tag state is none and `INV_BOTH` otherwise. In a shared entry the holders are the whole groups, so an invalidation of a shared entry always has at least one target. A pass whose target mask is empty (for example `TAG_RD_OWNED` from the exclusive owner while the tags are shared) sends no snoop and is completed in the same pass, with the new entry and grant of its row. A miss of `TAG_RD_SHARED`, `TAG_RD_OWNED`, `TAG_RELEASE` or `EVICT` allocates nothing and changes no way.

Each pass of a request writes its whole set back (all four SRAMs of the bank), with the ways that the pass did not change written as read, corrected where a correctable error was found. Only a wait pass and an entry read write nothing.

Poisoned ways and errors
^^^^^^^^^^^^^^^^^^^^^^^^

A miss of any request kind in a set that holds a poisoned way completes with `error` set, grants nothing and changes nothing, because the lost line may be the one requested. A hit in another way of that set is served normally.

ECC is checked on all eight ways in each pass.

- On a correctable error in any way, the pass writes the corrected row (and poisons any uncorrectable way), changes no state, sends nothing, logs the error and replays the request once.
- On that replay, and on any later pass of the same request, a correctable error is handled as uncorrectable (it sets `UE`, not `CE`). The mark that the request has been replayed is kept until its entry ends.
- An uncorrectable way is written as poisoned: data state 3, the other payload bits as read (uncorrected), and fresh check bits. The error is logged. The request is then served in the same pass with that way poisoned.
- A pass with both kinds poisons first and then replays, as for a correctable error.

Rejected requests
^^^^^^^^^^^^^^^^^

A request flit with a parity error, a reserved opcode or a line that belongs to another slice is rejected. It takes a transaction entry, does no lookup, matches no line and is never the line in C for victim choice. Its entry sends a completion with `error` set, the flit's opcode, core and tag, and no grant, and then ends. Each reason that applies is logged (`ERR_FLAGS`).

A snoop-response flit with a parity error, a reserved kind, or an id that is not waiting for that kind of flit is dropped and logged as `ERR_FLAGS.UNEXPECTED`. The transaction or recall that waits for the dropped flit stays open, and its line blocked, until a correct flit arrives or a mesh reset.

Replacement
^^^^^^^^^^^

A miss that allocates (`RD_SHARED`, `RD_UNIQUE`, `UPGRADE`) takes the lowest-numbered invalid way. If no way is invalid, the set is full and a victim way is chosen among the ways that are not poisoned, whose line has no open transaction (a request entry in any state, or a recall entry), and which are not the line of a request in the conflict stage for the same bank in that cycle. Exclusive ways are preferred to shared ways. Within the preferred class, the first eligible way at or after the bank's replacement pointer (counting upwards and wrapping from 7 to 0) is taken, and the pointer then moves to the way after it. The pointer of each bank is 0 after reset and moves only when a victim is taken.

The victim's line and holders move to a free recall entry, which sends `INV_BOTH` to all holders of the victim (the requester is not removed) and blocks the line of the victim until all responses have arrived. The request is then served in the victim's way as a miss. If all ways are busy, or no recall entry is free, the pass writes nothing and sends nothing, and the request waits until any transaction or recall ends and is then replayed. When all ways were busy and its bank holds no set yet, the pass also holds its set. The conflict stage then takes no request for that bank and set until the holding request has passed U with a victim or ended. This bounds the wait, because only the transactions already open on the set must end.

Ordering
--------

Requests on one line are served one at a time, in the order in which they were accepted at the request port. A request that arrives while an earlier transaction or a recall on the same line is open waits behind the youngest of them and is replayed when that one ends. A request transaction ends when the slice receives the acknowledgement of its completion, or, when its completion needs none, when the completion is queued for sending. A recall ends with its last snoop response.

Requests on different lines are independent. Their completions and snoops can leave in any order that the timing rules below give, and no order is promised between the snoop channel and the completion channel. Snoop responses from different targets may arrive in any order. Responses and acknowledgements are counted, not ordered.

Two requests from different cores that meet on one line are served in acceptance order. The snoops and completion of the first follow from the entry as the table gives it, and the second is looked up only after the first has ended (after its acknowledgement where one is needed), so it sees the entry that the first wrote. Lock hand-off on a line follows this rule.

Timing
------

The cycle in which a request flit is presented with `req_valid` high is cycle 0. With no contention (an idle slice, credits available), the first snoop or completion flit of the request is presented in cycle 6. Where a pass sends a snoop, the snoop is presented in cycle 6 and the completion follows the last snoop response. A rejected request's completion is presented in cycle 3. The plan gives the full cycle rules of the pipeline (stage order, bank and set holds, egress reservations, replay priority), and the reference model in model/ follows them.

A completion that waits for snoop responses is presented three cycles after the last response at the earliest. The response is first queued and is taken from the queue in the next cycle, and the completion is then sent from its transaction entry.

Mesh data ring
--------------

`ring_out_data` and `ring_out_side` give the values that `ring_in_data` and `ring_in_side` had two `mesh_clk` cycles earlier. The ring stages have no reset and keep passing the ring through a reset of the slice.

Registers
---------

The register block is an AHB-Lite slave on `hclk`, with 32-bit registers at word addresses. Only 32-bit transfers (`hsize` = 2, `haddr[1:0]` = 0) are accepted. Any other size or alignment, and an address with no register, ends with a two-cycle ERROR response and has no effect. A write to a read-only register is ignored with an OKAY response, and `ENTRY_CMD` reads 0. A transfer is taken when `hsel`, `hready` and `htrans[1]` are high. Fabric registers answer with no wait state. Registers marked mesh belong to the mesh domain and are reached over a handshake. An access to them inserts wait states (`hreadyout` low) for 4 to 6 `hclk` cycles at the rated clocks. While the mesh domain is in reset or initializing, an access to a mesh register and a write to `ENTRY_CMD` or `INJECT` end with an ERROR response and have no effect. A read returns the value that every earlier transfer left, even one in the cycle before. Outside the data phase of a transfer to the slice, `hreadyout` is 1 and `hresp` is OKAY.

Bits not listed read as 0, and writes to them have no effect.

======= ============== ====== ========= ===============================================================
address name           domain access    fields
======= ============== ====== ========= ===============================================================
0x00    `CTRL`         fabric RW        [0] `IRQ_EN` error interrupt enable (reset 0), [1] `CE_IRQ_MASK` corrected errors raise no interrupt (reset 0)
0x04    `STATUS`       fabric RO        [0] `MESH_READY` mesh domain out of reset and initialized, [1] `ERR_PENDING` any sticky error flag set, [2] `INJECT_ARMED`, [3] `ENTRY_BUSY`
0x08    `ERR_FLAGS`    mesh   RW1C      [0] `CE` corrected ECC error, [1] `UE` uncorrectable ECC error (way poisoned), [2] `REQ_PARITY`, [3] `REQ_OPCODE`, [4] `REQ_SLICE` misrouted request, [5] `UNEXPECTED` response, [6] `OVERRUN` queue or credit overrun, [7] `POISON_MISS` a miss completed with error in a poisoned set
0x0C    `ERR_COUNT`    mesh   RO, W clr [15:0] passes with a corrected error, [31:16] passes with an uncorrectable error, each saturating at 0xFFFF. Any write clears both
0x10    `ERR_FIRST`    mesh   RO, W clr [0] valid, [1] overflow (a later error arrived while valid), [4:2] flag number of the first error, [5] bank, [13:6] set, [16:14] way (ECC errors, else 0). Any write clears it
0x14    `REQ_COUNT`    mesh   RO, W clr requests taken at C (rejected ones included) since reset or the last write, wrapping at 32 bits
0x18    `INJECT`       fabric RW        [0] `ARM` (write 1 to arm, reads 1 until the injection is done and its handshake has returned to idle, and a write while it reads 1 is ignored), [1] bank, [2] two bits, [11:3] bit position p within the 512-bit set (SRAM p / 128, row bit p mod 128), [12] other way. A write ends with ERROR while the mesh domain is in reset or initializing (see Resets)
0x1C    `ENTRY_ADDR`   fabric RW        [0] bank, [8:1] set, [11:9] way. It may be written while `STATUS.ENTRY_BUSY` is 1; a running command keeps the address it started with
0x20    `ENTRY_CMD`    fabric W         [0] read the entry at `ENTRY_ADDR`, [1] clear the entry at `ENTRY_ADDR` if it is poisoned (read wins if both are set, and the write is ignored while `STATUS.ENTRY_BUSY` is 1). `STATUS.ENTRY_BUSY` is 1 until the command is done and its handshake has returned to idle. A write ends with ERROR while the mesh domain is in reset or initializing (see Resets)
0x24    `ENTRY_LO`     fabric RO        bits 31:0 of the entry as read (before correction)
0x28    `ENTRY_HI`     fabric RO        bits 63:32 of the entry as read
0x2C    `ID`           fabric RO        [5:0] `slice_id` as sampled in the fabric domain, [31:16] 0x5346
======= ============== ====== ========= ===============================================================

Error flags, counters and the first-error record are set in the mesh domain, because the pipeline can raise an error in any cycle and several in one cycle. `REQ_PARITY`, `REQ_OPCODE` and `REQ_SLICE` are raised in the request's C cycle, `UNEXPECTED` when the flit is taken from the snoop-response queue, `OVERRUN` in the cycle of the dropped flit or credit, and `CE`, `UE` and `POISON_MISS` in the pass's W cycle. `ERR_FIRST` records the first error that occurs while it is not valid. Errors of flags 1 to 7 take precedence over `CE`: in a cycle with several errors the record takes the lowest-numbered of flags 1 to 7 if any is raised, and `CE` only if it is alone. For `CE` and `UE` it also records the bank, set and lowest-numbered way with that error, so in a pass with both a corrected and an uncorrectable way the uncorrectable way is recorded. Every other flag records a location of 0. While the record holds a `CE`, the first later cycle that raises any of flags 1 to 7 replaces it with the lowest-numbered of them and its location, and sets the overflow bit. Any other error in a later cycle while it is valid sets the overflow bit alone. A register write takes effect before the events of the same cycle. A flag set in the cycle of its clear therefore stays set, a counter cleared in the cycle of an increment reads 1, and a record cleared in the cycle of an error holds that error with the overflow bit clear.

Error interrupt
^^^^^^^^^^^^^^^

`err_irq` is high while `CTRL.IRQ_EN` is 1 and either any of `ERR_FLAGS[7:1]` is set, or `ERR_FLAGS.CE` is set and `CTRL.CE_IRQ_MASK` is 0. With the mask set, a corrected error is counted in `ERR_COUNT`, sets `ERR_FLAGS.CE` and `STATUS.ERR_PENDING` and raises no interrupt, so firmware can poll the count and handle only errors that need action. Firmware that writes `CTRL` as 0 or 1 sees the behaviour of a slice without the mask.

An error raised in cycle n sets its flag at the end of cycle n + 1. The mesh domain presents two levels, any flag set and any of flags 1 to 7 set, each registered at the same edge as `ERR_FLAGS` and each passed to `hclk` through a two-flop synchronizer of its own. `err_irq` is a flip-flop on `hclk` and follows:

================================= ===============================================================================
change                            `err_irq` follows at
================================= ===============================================================================
an error sets a flag              the third or fourth rising edge of `hclk` after the `mesh_clk` edge that sets it
a write clears a flag             the rising edge of `hclk` that ends the write's data phase, or earlier
a write to `CTRL`                 the rising edge of `hclk` after the one that ends the write's data phase
================================= ===============================================================================

`err_irq` follows one level at a time, the any-flag level while `CE_IRQ_MASK` is 0 and the level of flags 1 to 7 while it is 1. Because the levels cross separately, the level of flags 1 to 7 can be 1 while the any-flag level is still 0, for one `hclk` cycle after both rise in one `mesh_clk` cycle, and the reverse holds when both fall. A `CTRL` write that changes the mask in that cycle therefore makes `err_irq` follow one cycle earlier or later.

A mesh reset clears both levels, so `err_irq` and `STATUS.ERR_PENDING` are 0 from the second or third rising edge of `hclk` after `mesh_rst_n` falls until an error after the initialization. `err_irq` is 0 from the first rising edge of `hclk` at which `hresetn` is low, and `CTRL` then reads 0.

Error injection
^^^^^^^^^^^^^^^

Writing `INJECT` with `ARM` set arms an injection into the next directory write of the chosen bank (a writing pass of a request or a clear). That write flips set bit p, also bit p + 1 of the same SRAM row (wrapping within its 128 bits) when two bits is set, and also the same bit of the row's other way (row bit p + 64, wrapping within the row) when other way is set. Two bits with other way gives an uncorrectable way and a correctable way in one pass. Because the check bits are computed before the flip, one flip gives a correctable error and two flips in one way give an uncorrectable one at the next read. `ARM` reads 1 until the write has taken place. Writing `INJECT` while armed changes nothing.

Entry access
^^^^^^^^^^^^

A read command in `ENTRY_CMD` places the 64 bits of the addressed way in `ENTRY_LO` and `ENTRY_HI`, writes nothing and logs nothing. A clear is a writing pass. It corrects, poisons and logs like a request pass, writes an all-zero entry in the addressed way if that way is poisoned (data state 3 after correction, or uncorrectable in this pass), and leaves `ENTRY_LO` and `ENTRY_HI` as they were. Both pass through the bank's lookup pipeline like a request (taking the bank before any request in the same cycle), send no flit, and hold off request issue in that bank only as a request would. Clear is the only way to remove a poisoned way. Because the holders of the lost line are unknown, software must flush the L2 copies of all lines of that set before a clear, and the superset rule is not promised for such a line across a clear.

Cross-domain timing
^^^^^^^^^^^^^^^^^^^

A mesh register access, an entry command and an injection reach the mesh domain two to three `mesh_clk` cycles after the fabric side raises its request, and their answers reach the fabric domain two to three `hclk` cycles after the mesh side acknowledges. Nothing else about their cycle is promised. A testbench should therefore issue entry commands and injections while no request is in the pipeline, and should not access mesh registers in the cycles around the end of initialization.

Resets
------

`mesh_rst_n` is asynchronous, synchronized inside the block, and resets the mesh domain. Because the mesh domain resets synchronously, its outputs are defined from the second rising edge of `mesh_clk` after `mesh_rst_n` falls. While it is low, and for the 256 cycles after its synchronized release in which the directory is cleared (all rows of all SRAMs written to zero), the mesh domain is in reset. During that time the slice returns no credits, presents no snoop or completion, ignores `req_valid` and `srsp_valid`, and answers any access to a mesh register and any write to `ENTRY_CMD` or `INJECT` with the two-cycle ERROR response, so no port takes a transfer that the reset would lose. The synchronized release is the second rising edge of `mesh_clk` after `mesh_rst_n` rises, or the third when the rise comes close to the first edge, and the first credit pulses are presented in the cycle that begins 257 cycles after it. The ERROR answer applies to transfers whose address phase ends at or after the first `hclk` edge at which the mesh reset has reached the fabric domain's reset synchronizer, and `STATUS.MESH_READY` reads 0 from the edge after. A write of `ENTRY_CMD` or `INJECT` whose address phase ended before that edge has been answered OKAY, and its command is dropped like a pending one. It ignores `snp_credit` and `cmp_credit` only while the synchronized reset is asserted, and counts them during the initialization (see Flit transfer and credits). `STATUS.MESH_READY` is 0.

After the initialization, the transaction table, the recall pool, the queues, the replacement pointers, the mesh error registers and `REQ_COUNT` are cleared, and the credit pulses begin. The fabric registers (`CTRL`, `INJECT` apart from `ARM`, `ENTRY_ADDR`, `ENTRY_LO`, `ENTRY_HI`) keep their values. An armed injection and a pending entry command are dropped, `INJECT.ARM` and `STATUS.ENTRY_BUSY` return to 0, and a mesh register access in wait states when the mesh reset arrives ends with the two-cycle ERROR response. The mesh router of the tile is reset by the same signal, and flits in flight are lost on both sides.

Because the cleared directory knows of no cached line, `mesh_rst_n` may only be asserted together with a reset that invalidates all L2 caches that can hold a line of this slice and empties all mesh routers. Otherwise a line still held in a cache would miss, and be granted exclusive a second time, and a snoop response from before the reset could be counted for a new transaction that reuses its id.

`hresetn` is synchronous to `hclk` and resets the fabric domain alone. The fabric registers return to their defaults, except `INJECT.ARM`, which shows whether an injection is armed on the mesh side and therefore stays 1 until an injection armed before the reset has taken place. An access in flight is abandoned (an abandoned write to a mesh register, to `ENTRY_CMD` or to `INJECT` may or may not take effect). An entry command that reached the mesh domain before the reset still completes, and `STATUS.ENTRY_BUSY` reads 1 until it ends. The result of a read loads `ENTRY_LO` and `ENTRY_HI` if it reaches the fabric domain after `hresetn` has risen. A result that arrives while `hresetn` is low is lost, because those registers are held at their defaults, and the read must be repeated. A transfer in the first `hclk` cycle after `hresetn` rises is taken normally. A mesh register access then waits, in wait states, until the handshake of the abandoned access has returned to idle, and is then served. The mesh domain keeps serving requests, with the default control values. An injection armed before the fabric reset may still take place, and arming again while the mesh side is still armed is ignored.

Scan
----

In scan shift (`scan_mode` = 1, `scan_en` = 1), both clocks run at 10 ns from the tester. There are 16 chains, chain 15 on `hclk` and chains 0 to 14 on `mesh_clk`. The reset synchronizers are not scanned and are bypassed to the reset ports while `scan_mode` is 1. Because the scan flip-flops have only an inverting output, a chain inverts the data at each flip-flop. The chain lengths and order are written by the flow with the netlist. While `scan_mode` is 0, all `scan_out` bits are 0 and `scan_en` and `scan_in` have no effect.
