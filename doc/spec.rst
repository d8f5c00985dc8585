.. ===========================================================================
.. spec.rst: specification of Flense-PBC
.. ===========================================================================

========================
Flense-PBC specification
========================

Flense-PBC is the header-stash packet-buffer cache of one network processor
cluster, built in ASAP7 for a core clock of 1.2 GHz (833 ps). Ingress lines
arrive on the west edge at one 64-byte line per cycle. A splitter parses each
packet's headers, the lines that hold headers are stashed in four banks, and
every other line leaves on the tail port to the buffer memory controller. An
allocator records where each packet's lines went and emits a descriptor. Cores
read stashed lines and release packets on the east edge.

What is seen at the ports and registers is specified in the Flense-PBC
interface datasheet. This specification gives the design behind it. The chip
holds eight such clusters.

1. Design
=========

1.1 Line rate
-------------

Ingress carries one 64-byte line per cycle, 512 bits at 1.2 GHz, which is
614.4 Gb/s. The design is sized for 400GbE with 65-byte packets. Each such
packet takes 85 bytes of line time with preamble and inter-frame gap, so
588 million packets arrive each second. Each packet takes two lines, which
gives 1.176 G lines/s, rounded to 1.18 G lines/s. At 1.2 GHz that is 983.3
lines in every 1,000 cycles. The sign-off goal for the workload figure is
983.4, the next tenth above. The same traffic brings 0.49 packets per cycle,
and each of them needs a descriptor, a release and up to two invalidates.

1.2 Levels and size
-------------------

The design has two levels. The bank (``pbc_bank``) is a hardened partition,
placed four times as ``u_bank0`` to ``u_bank3``. The top (``pbc_top``) holds
everything else, with 38 SRAM macros in all. The plan gave 25,000 placed
instances per bank and 16,000 of the top's own, about 116,000 in all. The
parameter ``RSP_QUEUE_DEPTH`` (1 to 3, planned 2) moves the bank's size most
and is set to 3, the largest that section 8.2 allows.

The size as built is given below, from the final layouts of release 2.0's
clean-clone run (run 019), counting every placed instance but fillers, taps
and decaps, with the spare cells of section 16.5 apart.

=================  ===========  ===============  ===========
Level              Planned      Placed, logic    Spare cells
=================  ===========  ===============  ===========
bank, each         25,000       15,913           88
top, its own       16,000       35,468           256
all                116,000      99,120           608
=================  ===========  ===============  ===========

The bank is smaller than planned because its SEC-DED, tag and queue logic
synthesizes to about 12,500 cells and its scan hops, gathered by clock leaf,
need few hold cells. The top is larger, mostly in repair and hold buffers on
its 512-bit buses, which cross 300 to 450 um to and from the banks.

2. Units
========

The units below make up the design. Each is one module in one file.

=====================  =====  ================================================================
Unit                   Level  Function
=====================  =====  ================================================================
``pbc_ingress``        top    ingress register with one skid entry, staging register, packet
                              start, line index, byte length and truncation
``pbc_splitter``       top    two-stage parser of line 0: Ethernet, two VLAN tags, IPv4 with
                              options or IPv6, TCP or UDP
``pbc_alloc``          top    packet ID free list (512), line map macros, release queue,
                              invalidates
``pbc_write_bus``      top    shared stash-write register and the per-bank invalidate registers
``pbc_tail``           top    tail port register, held by its enable
``pbc_desc``           top    descriptor queue (4 entries), output register and its skid
``pbc_read_dispatch``  top    read request register and skid, index fold, dispatch by each
                              bank's ready, release channel input
``pbc_rsp_merge``      top    response grants, merge along the north strip, response port
                              buffer
``pbc_cfg``            top    register file on ``cfg_clk``, request/acknowledge port, transfers
                              to and from the core domain
``pbc_stagger``        top    test clock controller, five group root clock gates, group scan
                              enable
``pbc_reset``          top    reset pipelines of both domains
``pbc_top``            top    instances and wiring
``pbc_bank``           bank   boundary registers, port arbitration, tag clear after reset
``pbc_bank_write``     bank   SEC-DED encode (8 x 72/64), tag entry, error injection
``pbc_bank_lookup``    bank   tag read of four ways, compare, hold buffer
``pbc_bank_read``      bank   data and check-bit read, syndrome, correction
``pbc_rsp_queue``      bank   read-response queue of ``RSP_QUEUE_DEPTH`` entries
=====================  =====  ================================================================

Every SRAM, clock gate, synchronizer and clock mux is instantiated through a
wrapper (``pbc_sram_256x128``, ``pbc_sram_256x64``, ``pbc_sram_64x28``,
``pbc_clock_gate``, ``pbc_sync`` and ``pbc_clock_mux``).

3. Addressing
=============

3.1 Slots
---------

Buffer memory holds 512 fixed slots of 256 lines, one for each packet ID. The
slot base ``BASE`` gives line-address bits 31 to 17, so line ``i`` of packet
``p`` has the line address ``{BASE[14:0], p[8:0], i[7:0]}`` whether it is
stashed or not. The tail address of a line follows from its ID and index, and
the core derives a packet's addresses from the ID in its descriptor. The line
map therefore holds no tail address. A slot is reused only after its packet
was released and its stashed lines invalidated. Lines past 255 are dropped and
the packet is flagged as truncated.

3.2 Index and tag
-----------------

A read carries a 40-bit byte address, whose line address ``A`` has 34 bits.
The bank and set come from the bytewise XOR fold of ``A``, and the tag is the
upper 26 bits.

.. code-block:: text

   index = A[7:0] ^ A[15:8] ^ A[23:16] ^ A[31:24] ^ {6'b0, A[33:32]}
   bank  = index[1:0]
   set   = index[7:2]
   tag   = A[33:8]

3.3 Ways
--------

Header line ``i`` (0 or 1) of packet ``p`` is stashed in way ``{p[8], i}``.
For a stashed line ``A = {2'b00, BASE[14:0], p[8:0], i[7:0]}``, and the fold
reduces to the form below, in which ``K`` is fixed by ``BASE``.

.. code-block:: text

   index = p[7:0] ^ {7'b0, p[8] ^ i} ^ K
   K     = {BASE[6:0], 1'b0} ^ BASE[14:7]

The way gives back ``p[8]`` and ``i``, and the index then gives ``p[7:0]``. The
1,024 pairs of packet ID and header line thus map one to one onto the 1,024
tag entries (4 banks x 64 sets x 4 ways). Each header line has its own entry,
so no line is ever evicted, no header line spills to the tail port for want of
a way, and the allocator keeps no way-occupancy bits. Line 0 and line 1 of one
packet differ in index bit 0, so they always go to different banks.

The mapping is one to one among packets stashed under one value of ``BASE``. A
change of ``BASE`` changes ``K``, so a new packet's header line could take the
entry of a live line stashed under the old value, and that line would be lost,
because stashed lines are never written to buffer memory. A new ``BASE`` is
therefore applied only while no packet is in flight. After a write that
changes ``BASE``, ingress holds at the next packet's first line until every ID
is free, and that packet is the first under the new value.

3.4 Line map
------------

The allocator keeps one 64-bit entry per packet ID in two ``fakeram_256x64``
macros, interleaved on ID bit 0. An entry holds, for each of the two header
lines, a valid bit with the bank, set and way (11 bits each), and the packet's
length (14 bits) and flow tag (16 bits). It is written at the packet's end and
read on its release. A map write comes first, and a release whose ID falls in
the macro being written waits one cycle.

4. Pipelines
============

Cycle counts are edges of ``clk`` counted from the edge at which a port takes
the transfer (edge 0), as in the Flense-PBC interface datasheet, section 3.3.
The counts below hold without contention.

4.1 Ingress line to data-macro write
------------------------------------

An ingress line reaches its data macros 5 cycles after it is taken, against a
bound of 10. The stages are given below.

=====  ========================================================================
Edge   Register or action
=====  ========================================================================
0      ingress register R1 at the west edge (with one skid entry)
1      staging register R2, and splitter stage A on line 0 (VLAN count, L3
       offset and type, protocol, candidate L4 offsets)
2      write-bus register W or tail register T, and splitter stage B on line 0
       (TCP data offset, header length, line-1 decision, parse summary). The
       index fold and tag are formed between R2 and W.
3      bank boundary register B on the bank's south edge
4      encode register E (SEC-DED check bits, tag entry, injection)
5      data, check-bit and tag macros written
=====  ========================================================================

Line data goes from R1 to R2 and then to W or T, while the splitter works on
line 0's fields alone. A tail line is on ``tail_valid`` 2 cycles after it is
taken. Line 1's stash decision uses stage B, which line 0 completes at edge 2,
one cycle before line 1 leaves R2. A hold at the tail port reaches back from T
through R2 to R1 within the west column, and the skid entry catches the line
in flight, because ``ing_tready`` comes from a register.

4.2 Read request to response
----------------------------

A read response is loaded into the port register 9 cycles after the request
is taken, and a core samples ``rd_rsp_valid`` high at the tenth edge, against a
bound of 13. The stages are given below.

=====  ========================================================================
Edge   Register or action
=====  ========================================================================
0      request register Q at the east edge (with a two-entry skid)
1      index fold and bank select into dispatch register D
2      bank boundary register, a two-entry request skid on the bank's north
       edge
3      four tag macros read at the set, request in compare register T1
4      tag compare, hit way into hold buffer H
5      data and check-bit macros read at ``{set, way}``
6      data and check bits into syndrome register S
7      corrected line into the bank output register O, or into the response
       queue while O is occupied
8      grant register in the merge raises the bank's ``rd_rsp_ready``
9      response port register P at the east edge, ``rd_rsp_valid``
=====  ========================================================================

The response queue is bypassed while it is empty, so a bank returns one line
per cycle with a queue of two entries. A counter of reads issued to the data
macros and not yet sent from O limits them to ``RSP_QUEUE_DEPTH`` + 2 (S, the
queue and O), so the issue decision uses registered state only, and
``rd_rsp_ready`` drives load enables alone.

The hit way is registered (H), so no cycle chains a tag macro read, the
compare and a data macro address.

4.3 Order inside a bank
-----------------------

A bank performs one access per macro per cycle. Stash writes and invalidates
come first, since ingress cannot wait without losing line rate. A tag read
waits while E writes a tag, and a data read waits while a stash write uses the
data macros. A read also waits for room in the response queue. It issues its
data read only while the queue's entries, less any leaving in that cycle, and
the reads in D1 and S number fewer than ``RSP_QUEUE_DEPTH``. Reads therefore
hold in H, and the bank drops ``rd_req_ready`` when its skid fills.

Every stash write and invalidate is compared with the set and way of each read
between its tag read and its data read, including the reads held in H. A
match turns the read into a miss, so a read never returns a line written after
its tag compare. A miss returns zeros, takes a queue entry and keeps its place
in the bank's response order.

The write side keeps one latency for stash writes and invalidates. Both reach
the tag macro 3 edges after they leave the W stage, through B and E, so neither
overtakes the other. An invalidate and a stash write to different ways of one
bank share a cycle. The allocator holds an invalidate for one cycle when a
stash write to the same bank and way leaves W in that cycle.

4.4 Release and invalidate
--------------------------

Releases arrive on their own channel and have no response. A release passes
the release register in ``pbc_read_dispatch`` and enters a queue of four
entries. Each entry reads the free list for its ID in the cycle after it
enters and follows that ID's state from then on. At the head a release is
acted on only if a core holds its ID, which means that the ID's descriptor has
been taken and no release of it has been acted on since. Every other release
is dropped in the cycle in which it is checked and counted in ``REL_DROP``.
The head therefore drops a release whose ID is free or prefetched, is in the
busy list (the descriptor queue's used entries, the output register and its
skid), or is in the capture or invalidate stage or on its way back to the free
list. The head never waits on the state of an ID. An acted-on release waits
at the head only while a map write uses the macro that holds its entry, or
while the capture stage is full.

An acted-on release reads the line map into a capture register, issues an
invalidate for each stashed header line (always to two different banks) in the
cycle after, and returns the ID to the free list once the invalidates have
left. Neither the free list nor the map macros' read data reaches the queue's
count in the same cycle. A released packet's invalidates reach the tag macros
at most 8 cycles after the release is taken. A new packet with the same ID is
stashed through the same W stage later, so its writes land after those
invalidates.

Without contention, a release taken on the port at edge 0 enters the queue at
edge 1 and is checked at the head with the ID's state after edge 2. A dropped
release leaves the queue at edge 3 and is in ``REL_DROP`` after edge 5. A
descriptor taken at edge t leaves the busy list at edge t, so a release sent
in the cycle after its descriptor is taken, or in the same cycle, is checked
without that ID in the busy list and is acted on.

Had releases of IDs whose descriptor has not been taken waited at the head,
four stray ones would fill the queue and stop the channel for every core, and
a stray or repeated release would free the next packet with that ID as soon
as its descriptor was taken. Dropping them removes both. A stray release that
comes after the next packet's descriptor has been taken still releases that
packet, so a core must release each packet once.

A core releases a packet only after it has received the responses to all its
reads of that packet. A read sent after the release may return the line, a
miss, or the line of the next packet with that ID and line index.

4.5 Descriptor
--------------

Ingress reserves a descriptor queue entry at each packet's first line. The
descriptor becomes eligible when the packet's last stash write has reached its
macros (3 edges after leaving W) and its last tail line has been taken on the
tail port. Descriptors leave in packet order.

The output register has a skid entry, and both stand at the east edge. The
queue hands on its head whenever the skid is empty, so ``desc_ready`` reaches
only the output stage, and the port still takes one descriptor every cycle.

4.6 Throughput
--------------

Dispatch follows each bank's registered ready, backed by the bank's two-entry
request skid, so a bank is not limited to as many reads in flight as its queue
has entries. Reads spread across the banks sustain one line per cycle. With
line-rate ingress each stash write and invalidate takes a cycle of its bank's
macros from reads, and reads offered every cycle across the banks sustained
981.4 lines per 1,000 cycles in the testbench's workload run (the top at
1.2 GHz, run 021). The merge grants at most one bank per cycle, round robin
among the banks with a response, and grants only while the two-entry port
buffer will have room.

5. Memories
===========

The 38 macros are listed below. All are kit SRAMs with one read/write port.

=====================  =====================  ========  =====  ============  ========
Use                    Cell                   Per bank  Total  Size (um)     Address
=====================  =====================  ========  =====  ============  ========
data, 128 bits a line  ``fakeram_256x128``    4         16     16.72 x 84.0  set, way
check bits             ``fakeram_256x64``     1         4      16.72 x 42.0  set, way
tags, one per way      ``fakeram7_64x28``     4         16     14.63 x 6.0   set
line map (top)         ``fakeram_256x64``               2      16.72 x 42.0  ID
=====================  =====================  ========  =====  ============  ========

The four data macros of a bank are read and written together, so a bank moves
one whole line per cycle. The check-bit macro holds 8 check bits for each of the
eight 64-bit words of a line, in byte lane ``w`` for word ``w``, from a (72,64)
SEC-DED code. ``INJECT`` flips data bits after encoding. A tag entry is 28
bits: valid, parity and the 26-bit tag. The parity bit gives the entry an even
number of ones, so the all-zero entry that an invalidate writes is well
formed, and a tag entry with odd parity never matches.

The code is a Hsiao code. The check-bit column of data bit ``j`` is the
``j``-th byte of weight 3 in ascending order for ``j`` below 56 (8'h07, 8'h0B,
8'h0D and so on), and 8'h1F rotated left by ``j - 56`` for the top eight bits.
Check bit ``i`` is the parity of the data bits whose column has bit ``i`` set.
On a read, a word whose syndrome equals a data bit's column has that bit
inverted and is counted as corrected, a syndrome with a single one is a bad
check bit and is also counted as corrected, and any other non-zero syndrome
leaves the word as stored and makes the line ``UNCORRECTED``.

The ``fakeram7_64x28`` ships an empty model, so its wrapper uses the project's
own behavioural model, and the project's models of the other two macros
replace the kit's in simulation so that every macro can take the fault
injection of section 13.2. A macro's output is captured in the cycle after its
read, and the design never relies on it holding. The kit gives the macros a
typical view only, so their timing is derated by 10% and every figure that
rests on it is an estimate. All macro pins are on the left edge on M4, and the
macros are placed R0 or MY so that pins face the logic.

Each wrapper holds its macro's chip enable low while its group's scan enable
is high (the bank's ``scan_en`` port, or the group scan enable for the line
map). In shift the enables and addresses come from logic that the shifting
registers feed. Without the hold every macro would read or write at its
group's clock edge in each shift frame, against the idle figure that the
shift power of section 11.2 assumes. The scan enable is low at the capture
edge, so in capture the macros work as in function. Write enable, address and
data pass unchanged, since the macro ignores them while its chip enable is
low.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks below are those of the constraints and sign-off limits.

==================================  ===========  ==============  =======  ==========================================
Clock                               Source       Mode            Period   Note
==================================  ===========  ==============  =======  ==========================================
``clk``                             ``clk``      func            833 ps   core clock, enters at the southwest corner
``cfg_clk``                         ``cfg_clk``  func            10 ns    asynchronous to ``clk``
``clk``                             ``clk``      shift, capture  800 ps   test reference, five times 250 MHz
``shift_g0`` to ``shift_g4``        root gates   shift           4 ns     group g in slot g, 0.8 ns after group g-1
``capture_g0`` to ``capture_g4``    root gates   capture         4 ns     all groups in slot 4
==================================  ===========  ==============  =======  ==========================================

6.2 Modes
---------

The modes are set as below. The group scan enable is the register in
``pbc_stagger`` that drives every scan flop's enable and every functional clock
gate's test enable.

=========  ===============  ======================  ====================================
Mode       ``test_mode``    Group scan enable       Group clocks
=========  ===============  ======================  ====================================
func       0                0                       every group on ``clk``
shift      1                1                       staggered, one pulse per frame each
capture    1                free, timed             all groups in phase on slot 4
=========  ===============  ======================  ====================================

Sign-off holds ``test_mode`` by case analysis in every mode. The port
``scan_en`` reaches the groups only through the controller's register, so the
case analysis that holds the scan enable in func and shift is placed on that
register's output. In capture it is left free, which times its change at a
frame boundary (section 7.3). The flow's own constraints leave ``test_mode``
and ``scan_en`` free, because the timer passes no edge through a clock gate
whose enable is held at a constant. Until the clock tree is built they hold
the group scan enable low as in func, because its tree is built by its own
script once the clock tree stands, and placement and repair should leave it
alone until then.

6.3 Resets
----------

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk`` and
passes three registers (two in ``pbc_reset``, one at the bank boundary).
``cfg_rst_n`` belongs to ``cfg_clk`` and passes two. The minimum lengths are 4
cycles of each reset's own clock (Flense-PBC interface datasheet, section 5).
When ``rst_n`` rises, every bank writes all 64 entries of its four tag macros
invalid, all banks and ways in parallel, in 64 cycles. The tag macros keep
their contents through a reset, so a reused address would otherwise hit stale
data. The core domain also fetches the configuration registers, and every
ready output stays low until both are done.

7. Staggered-clock scan
=======================

7.1 Controller
--------------

``pbc_stagger`` sits next to the clock entry at the southwest corner. It drives
five root clock gates (kit ICG) on ``clk``, one for each shift group. Groups g0
to g3 are banks 0 to 3, and g4 is the top, including the configuration
registers, which a clock mux puts on g4's clock while ``test_mode`` is high.
Each gate's enable comes straight from a register of the controller and its
test enable is tied low, so the timer never sees a gate held on by a constant.
While ``test_mode`` is low every enable is 1 and every group is clocked.

7.2 Frames and slots
--------------------

The reference edges are numbered from the first edge at which the controller
samples ``test_mode`` high (edge 0). Five edges form a frame, and frame ``n``
covers edges 5n + 1 to 5n + 5, which are slots 0 to 4. The pulses are given
below.

=========  ==========================  ===================
Frame      Group g pulses at edge      Group scan enable
=========  ==========================  ===================
shift      5n + g + 1 (slot g)         1
capture    5n + 5 (slot 4, all)        0
=========  ==========================  ===================

Each group thus shifts at 250 MHz, 0.8 ns after the group before it. Capture
on slot 4 puts every group's last shift edge at least 4.0 ns before the
capture edge (g4 at 5n + 5, capture at 5n + 10), which is the period that the
capture constraints time. The group scan enable takes a frame's value at the
last edge of the frame before, after that edge's own pulses (section 7.3).

7.3 Scan enable
---------------

The controller samples ``scan_en`` at edge 0 and at the last edge of every
frame, and at no other edge. The value sampled at edge 5n + 5 sets the kind of
the next frame and the scan enable that the groups see for that whole frame. A
change late in a frame thus never gives one group an extra edge before capture
and takes one from it after (Flense-PBC design review, R16).

The tester works at the ``clk`` pin, and the controller samples about one
insertion delay later (section 7.4). Against the pin, the tester changes
``scan_en`` only between the first edge of the frame before the one it selects
(edge 5n + 1) and 400 ps after that frame's fourth edge (edge 5n + 4), which is
800 to 3,600 ps after edge 5n, and holds it over edge 5n + 5. The window opens
one period after edge 5n because the controller takes its sample of edge 5n as
late as the 595 ps insertion limit after the pin, and a change just after the
pin's edge would still be sampled there and select a frame too early. It
closes 400 ps after edge 5n + 4, the latest that the tester's outputs settle
after that edge, which leaves 400 ps plus the insertion delay of setup before
the controller's sample of edge 5n + 5. The capture mode times ``scan_en`` against
this window from the ideal clock, with a setup multicycle of five reference
periods and a hold multicycle of four. The multicycle is valid because the
controller reads ``scan_en`` at frame ends alone, which the stagger
controller's testbench asserts together with the tester's window.

The controller finishes the frame, stops the gates that the next frame does
not use, and changes the groups' scan enable at the frame's last edge. That
edge's own pulses still sample the old value, and the new value must reach
every scan flop within one reference period (800 ps), before the next frame's
first pulse. Group g pulses next 800 (g + 1) ps after the change, in a shift
frame as in a capture frame, so group 0 sets the bound. The capture mode times
both. Group 0's first shift pulse after a capture also comes 800 ps after the
capture edge, so chain paths inside a group must meet 800 ps as well as the
4 ns of the shift clocks.

7.4 Non-scan registers
----------------------

The controller's registers are the only flops outside the chains: the slot
ring, the five gate enables, the frame-kind register and its copy that drives
the group scan enable. They make the group clocks and the scan enable that
shifting uses, so a chain through them would change its own clocks while it
shifts. They belong to no group.

They are registers of ``clk`` like any other, within the 100 ps skew target of
every other register. They hang on a branch balanced with the leaves (section
10), not at the root beside the ``clk`` pin, and so take the clock about one
insertion delay after the pin (350 to 500 ps at SS, 200 to 300 ps at FF).
Their enables reach the root gates within one reference period, and the
tester's window for ``scan_en`` (section 7.3) is counted from the pin.

8. Scan chains and flop budget
==============================

8.1 Chains
----------

Every other flop is a scan flop in exactly one shift group. Each group has
eight chains, 40 in all, and a chain never leaves its group, so no chain
crosses a stagger slot. The chain ports are assigned as below.

===================  =====================  ===========================
Group                Chain ports            Planned length
===================  =====================  ===========================
g0 to g3 (bank k)    bits 8k to 8k + 7      about 438 flops
g4 (top)             bits 32 to 39          at most 688 flops
===================  =====================  ===========================

Chains of one group differ in length by at most 5%. A pattern takes as many
shift frames as the longest chain has flops, about 690 frames or 2.8 us at
250 MHz. The bank carries ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en``
in its RTL, with the outputs tied low until the chains are stitched.

8.2 Flop budget
---------------

No stagger slot may clock more than 30% of the flops. With banks of ``B``
flops, the top may hold at most 0.3 / 0.7 x 4B, which is 1.71B or 6,000 flops
at B = 3,500. The budget is about 3,500 flops per bank at ``RSP_QUEUE_DEPTH``
2 and at most 5,500 for the top, which leaves 500 flops of margin. Each queue
entry is 523 flops, so at depth 1 a bank has about 2,980 flops and the top's
limit falls to 5,100, below its budget. Depth 1 is allowed only if the top
then counts fewer. At depth 3 the limit is 6,890. The controller's own
registers belong to no slot and are left out of the shares. The planned shares
are below.

=============  ==============  =======
Group          Planned flops   Share
=============  ==============  =======
each bank      3,500           17.9%
top            5,500           28.2%
all            19,500          100%
=============  ==============  =======

The bank's count at depth 2 is built up as below.

===============================================================  =======
Registers                                                        Flops
===============================================================  =======
boundary register B (stash write 549, invalidate 9)              558
encode register E (data, check bits, tag entry, control)         615
syndrome register S (data 512, check bits 64)                    576
response queue (2 x 523)                                         1,046
output register O                                                523
request skid, T1, H, D1, tag clear and control                   180
total                                                            3,498
===============================================================  =======

The top's count by unit is estimated below.

======================================================================  =======
Unit and main registers                                                 Flops
======================================================================  =======
``pbc_ingress`` (R1 594, skid entry 594, R2 about 540, control)         1,770
``pbc_splitter`` (stages A and B)                                       80
``pbc_write_bus`` (W 552, invalidates 4 x 9)                            588
``pbc_tail`` (T)                                                        545
``pbc_alloc`` (free list 512, release queue, control)                   680
``pbc_desc`` (4 x 64 and output)                                        320
``pbc_read_dispatch`` (Q, skid, D)                                      200
``pbc_rsp_merge`` (P and its skid, 2 x 523, grants)                     1,060
``pbc_cfg`` and ``pbc_reset``                                           200
total                                                                   5,443
======================================================================  =======

Two choices keep the top within its budget. Line data does not travel with
the splitter's stages, and the tail port holds its register rather than
adding a skid buffer. The ingress, staging, tail and response output
registers hold by register enables, not clock gates, because their enables
depend on a port's ready and a gate's clock comes about 200 ps ahead of the
port registers' mean arrival. Address-determined ways (section 3.3) also remove the 1,024
way-occupancy bits that the allocator would otherwise keep.

9. Floorplan
============

9.1 Top
-------

The four banks stand in one row, west to east, with the top's own logic in
four regions around the row. A bank is 228 um tall and the strips are 30 um
each, so the top is 288 um tall. At 1.6:1 that allows 460.8 um of width. The
west column (48 um), the east column (20 um) and four banks (368 um) take
436 um, which leaves 24.8 um for three channels. The channels are therefore
8 um, within the 12 um limit, and the outline is 460 x 288 um (1.597:1). The
regions are listed below.

=============  ==========================  ==========  =================================================
Region         x (um)                      y (um)      Contents
=============  ==========================  ==========  =================================================
west column    0 to 48                     0 to 288    ingress, splitter, allocator and its map macros,
                                                       write-bus register at the south exit, tail
                                                       register and ``pbc_stagger`` at the south end
south strip    48 to 440                   0 to 30     write bus and invalidate ports to the banks,
                                                       descriptor path east, clock trunks
bank k         48 + 100k to 140 + 100k     30 to 258   one bank, with 8 um channels between banks
north strip    48 to 440                   258 to 288  read requests west, response merge east,
                                                       configuration, scan ports
east column    440 to 460                  0 to 288    read port, release channel, response buffer,
                                                       descriptor output register and skid beside the
                                                       south strip
=============  ==========================  ==========  =================================================

The strips are sized by routing. The south strip carries the 552-bit write
bus, 36 invalidate wires and the 65-bit descriptor path, about 650 wires, and
30 um offers about 1,090 tracks on M4 and M6. The response merge is an AND-OR
chain along the north strip. Each bank's output is gated by its grant and
joined to the bus passing it, so at most 524 response wires run along the
strip, where a central mux would need four times as many.

9.2 Pins
--------

The top's pins follow the interface's edges, as below. The clock and reset
pins stand at the southwest corner, the tail pins stand along the western
part of the south edge, and the descriptor pins stand at the south end of the
east edge, beside the south strip.

=====  ========  =====================================================  =====  ===========
Edge   Length    Ports                                                  Pins   Mean pitch
=====  ========  =====================================================  =====  ===========
west   288 um    ``ing_*``                                              595    0.48 um
south  460 um    ``tail_*``, ``clk``, ``rst_n``                         548    0.84 um
east   288 um    ``rd_*``, ``desc_*``                                   651    0.44 um
north  460 um    ``cfg_*``, ``test_mode``, ``scan_en``, ``scan_*``      167    2.75 um
=====  ========  =====================================================  =====  ===========

The densest edge uses about one M4 track in nine.

9.3 Bank
--------

A bank holds 6,671 um2 of macros (4 x 1,404.5 + 702.2 + 4 x 87.8) and about
4,300 um2 of cells. At 54% utilization this needs 20,300 um2 of core. An
outline of 92 x 228 um gives a 90 x 226 um core (20,340 um2) with a 1 um
margin. The data macros stand in two columns along the west and east sides,
with pins facing the logic in the middle, as below.

===========  ===========  ===========================================  ========
Column       Orientation  Macros, south to north                       Height
===========  ===========  ===========================================  ========
west         MY           data 0, data 1, check bits                   210 um
east         R0           data 2, data 3, tags of ways 0 to 3          192 um
===========  ===========  ===========================================  ========

The logic fills the middle, about 56 um wide. The tag macros stand at the
north end, near the read request pins. The columns end at least 8 um short of
the south and north edges, which leaves room to bring pins from under the
columns into the middle.

Stash-write and invalidate pins (558) are on the south edge with the clock pin
at its middle, and read request, response, status and scan pins (586) on the
north edge. Each edge thus has a pin about every 0.16 um, about one vertical
M5 track in three. All bank ports are registered at the boundary in both
directions, so no combinational path crosses the partition edge. Banks use M1
to M6 and have their power pins on M6.

9.4 Layers
----------

The top routes signals on M1 to M7, and only M7 crosses the banks. M8 and M9
carry power.

10. Clock distribution
======================

The clock enters at the southwest corner. A root buffer beside the ``clk``
pin drives the five root gates of ``pbc_stagger`` and the controller's own
branch. Every trunk is built by script ahead of the tree builder, in SLVT
``BUFx16f`` cells on wires of the least width at twice the spacing of M4 to M7,
which the router lays mostly on M6 and M7. A rule of twice the width as well
was tried: the router keeps no wider rule on these layers and wrote those
wires at the least width all the same. The trunks and taps are listed below.

=====================  ========================================  ==========  ===========
Trunk                  From, to                                  Length      Steps
=====================  ========================================  ==========  ===========
bank 0 to bank 3       root gate g, to bank g's clock pin        510 um      7, with a
                                                                             buffer at
                                                                             the fold
top                    root gate 4, to the tap in the south      170 um      2
                       strip
controller             root buffer, to the controller's          510 um      6, then 16
                       registers                                             buffers
=====================  ========================================  ==========  ===========

The four bank trunks have the same path length, cell and steps, and the
nearer ones run east past their bank and fold back on their lanes. Until
release 2.0 their routed wires differed in length, which section 10.2
explains; each fold now stands at a buffer. A
full step of about 85 um costs 30 to 34 ps at SS. Steps of 100 um at the least
width took up to 84 ps of slew at SS at the next buffer where they ran between
neighbours, over the 65 ps limit of section 10.1; steps of 85 um keep every
trunk pin within it. Trunks of five LVT ``BUFx12`` steps on M5 took
about 130 ps more to the banks' pins. Each bank's own tree is built of SLVT
``BUFx16f`` and ``BUFx24`` with its clock gates in SLVT, which takes its
registers about 180 ps behind its clock pin at SS.

The tree builder makes the top's tree behind the tap, in LVT buffers, since
with SLVT buffers it left 26 clock pins over the slew limit. It moves the tap's
buffer to the root of that tree, about 80 um west of where the trunk ends,
which left the tap on a wire of 176 um and 87 ps of slew at SS. A step after
the tree therefore sets the trunk's last buffer midway between the buffer
before it and the tap. A tap held in place gave the tree one more level and took the top's
registers 30 ps later. The bank trunks have six steps and a buffer at the
bank's pin rather than five steps, because six steps brought the banks'
registers 14 ps ahead of five and the buffer at the end takes them back to the
middle of the top's. A trunk and tap of their own for the east column's port
registers were tried and dropped: they took the top's registers 60 ps later.

The stagger controller's registers are registers of ``clk`` like any other,
and the skew target covers them. Their branch is a trunk built like a bank's,
on a lane of its own, folded back to the registers, and a chain of buffers
beside them that brings them to the middle of the leaves' arrival at SS. The
root gates keep the root, so their enables have one reference period less the
insertion delay for setup (about 200 ps at SS), and the group scan enable is
launched from a clock balanced with the leaves (section 7.3).

The split of the insertion delay from the ``clk`` pin is given below. The
trunks' part is from ``make clock-split``, which times the top's sign-off
netlist and parasitics with the bank's timing models, the bank's part from the
bank's sign-off run, and the latest register and the skew from flat timing of
both levels (``make flat-timing``).

===============================  ========  ========  ========
Part                             SS        TT        FF
===============================  ========  ========  ========
top trunk to bank 0's pin        265.9 ps  211.0 ps  182.5 ps
top trunk to bank 1's pin        289.1 ps  231.1 ps  200.8 ps
top trunk to bank 2's pin        279.2 ps  222.5 ps  193.0 ps
top trunk to bank 3's pin        281.3 ps  224.1 ps  194.3 ps
bank pin to its registers, mean  190.9 ps  152.0 ps  132.0 ps
latest register, late            519.5 ps  413.8 ps  360.8 ps
skew, controller included        57.3 ps   44.6 ps   45.2 ps
===============================  ========  ========  ========

The trunk figures are the mean of early and late arrival, and the latest
register takes the late arrival with the 5% derate. The four trunks differ
by up to 23 ps, bank 1's being the latest, although they have one path
length, cell and step count; with five steps of 100 um they differed by
44 ps. Section 10.2 gives the cause. All figures are from the clean-clone run
(runs/014).

The registers on port paths must also lie within 5% of the period of their
clock from their mean arrival at every corner, which is 42 ps for ``clk`` and
500 ps for ``cfg_clk``. A bank's south and north boundary registers hang from
balanced branches of its own tree.

10.1 Clock transition
---------------------

Sign-off holds the slew at the clock pins of registers to 60 ps at TT (0.70 V,
25 C). The trees are built and checked at SS, so their limit is 60 ps scaled
by the ratio of SS to TT output transition of the cells that they are built
from. The lowest ratio of each cell is given below, from the kit's Liberty
tables, over the loads that the cell drives in the trees and input slews of
10 to 80 ps, with the same input slew at both corners.

=========  ==============  =====  =====  =====
Cell       Loads           LVT    RVT    SLVT
=========  ==============  =====  =====  =====
BUFx12     1 to 45 fF      1.33   1.37   1.25
BUFx16f    2 to 40 fF      1.31   1.35   1.27
BUFx24     1.5 to 50 fF    1.26   1.32   1.24
ICGx1      1 to 3 fF       1.38   1.44   1.34
=========  ==============  =====  =====  =====

The wire of a net adds slew that is the same at every corner, because ASAP7
has one set of RC rules, so at a load pin the ratio lies between 1 and that of
its driver. In the layouts of run 010 the lowest ratio at a register's clock
pin is 1.14 in the top and 1.25 in the bank. The limit is set at 65 ps, which
leaves at most 57 ps at TT at a ratio of 1.14, a margin of 3 ps, and 52 ps
where the driver's own transition sets the slew.

The limit of 65 ps holds at every pin of every clock tree, from the clock port
through buffers, clock gates and the test clock mux to the clock pins of
registers, macros and partitions. It applies at every corner in every mode at
both levels, and each mode's constraints set it on all of that mode's clocks.
Slew is largest at SS on every pin, so a tree that meets the limit at SS meets
it at TT and FF too.

10.2 Trunk arrival at the banks
-------------------------------

The root buffer and the root gates hand every bank trunk the clock alike, at
58.3 to 58.8 ps at SS at the input of its first buffer, so the banks' spread of
23.2 ps arises in the trunks themselves. Their stages in release 1.1's final
layout are given below, from ``make trunk-report``, which reads the layout,
the sign-off parasitics and the bank's timing model as ``make clock-split``
does, so that its stages add up to the arrivals of section 10. The ECO layout
of release 1.2, which keeps every clock wire, gives the same figures at all
three corners (run 016). Each entry gives the delay of a stage at SS in ps (its cell and the
wire that the cell drives, the mean of early and late arrival) and the routed
length of that wire in um. Buffers 0 to 6 and the end buffer are SLVT
``BUFx16f``, and the root gates are RVT ``ICGx1``.

=====================  ============  ============  ============  ============
Stage                  Bank 0        Bank 1        Bank 2        Bank 3
=====================  ============  ============  ============  ============
``clk`` pin to root    5.0, 7.3      5.0, 7.3      5.0, 7.3      5.0, 7.3
root buffer            21.7, 7.1     21.9, 7.1     22.0, 7.1     22.0, 7.1
root gate              32.0, 1.1     31.4, 0.2     31.3, 0.1     31.3, 0.1
buffer 0               31.3, 82.4    31.7, 82.3    31.4, 82.5    31.2, 82.6
buffer 1               30.4, 84.4    31.3, 84.2    32.5, 84.3    31.7, 84.3
buffer 2               30.0, 83.9    31.0, 84.1    33.3, 83.9    32.8, 83.9
buffer 3               20.5, 2.3     33.9, 95.3    32.7, 84.2    33.4, 83.9
buffer 4               25.6, 85.8    31.8, 79.5    24.5, 31.4    32.3, 83.9
buffer 5               31.4, 86.6    32.5, 88.9    28.4, 85.7    26.4, 51.8
buffer 6               20.9, 0.1     21.4, 1.4     20.9, 1.3     18.4, 1.3
end buffer             17.0, 3.2     17.1, 2.5     17.0, 2.5     16.7, 2.6
arrival at the pin     265.9 ps      289.1 ps      279.2 ps      281.3 ps
=====================  ============  ============  ============  ============

The figures of each trunk from the output of buffer 0 to the bank's pin are
given below. A span is the straight distance between a buffer's output and
the next input, and the wire lost at the fold is the step of 85 um less its
span. The pin capacitance is that of the seven buffer inputs and the
bank's clock pin at SS.

=============================  =============  =============  =============  =============
Figure                         Bank 0         Bank 1         Bank 2         Bank 3
=============================  =============  =============  =============  =============
bank's clock pin, x            114.35 um      204.35 um      294.35 um      384.35 um
spans, sum                     429.5 um       492.4 um       456.1 um       464.5 um
routed wire                    428.6 um       518.2 um       455.7 um       474.2 um
on M7, M6, M2 to M5            20.9, 400.2,   39.0, 462.7,   22.5, 426.3,   33.7, 434.7,
                               7.5 um         16.5 um        6.8 um         5.8 um
vias                           70             92             80             80
wire capacitance               54.1 fF        75.6 fF        68.1 fF        70.2 fF
wire capacitance per um        0.126 fF       0.146 fF       0.149 fF       0.148 fF
pin capacitance                20.2 fF        20.2 fF        20.2 fF        20.2 fF
step across the fold           buffer 3,      buffer 4,      buffer 4,      buffer 5,
                               2.3 um         79.5 um        31.4 um        51.8 um
wire lost at the fold          82 um          17 um          53 um          44 um
arrival, SS, TT, FF            265.9, 211.0,  289.1, 231.1,  279.2, 222.5,  281.3, 224.1,
                               182.5 ps       200.8 ps       193.0 ps       194.3 ps
=============================  =============  =============  =============  =============

The cause is the fold. The trunk script places each trunk's buffers at steps
of 85 um along a path of 510 um that runs east along the trunk's lane past
its bank and folds back. The router joins each buffer to the next by the
shortest route and never follows the path round the fold, so the step that
spans a fold loses twice the shorter of its two runs to the fold. Where the
fold falls among the steps follows from the bank's distance to the corner.
Bank 0's fold lies about 44 um past buffer 3 and 41 um before buffer 4, so the
two buffers stand 3.4 um apart and the step loses 82 um of its wire. Bank 2's
step loses 53 um, bank 3's 44 um and bank 1's 17 um. A step that has lost its wire
still costs a buffer's delay, but its wire delay is gone and it hands the next
buffer a sharp edge (10 to 20 ps of slew against 31 to 42 ps), which takes a
further 2 to 5 ps from that buffer. The step across bank 0's fold and the
buffer after it take 46.1 ps against about 61 ps for two full steps on its
lane. The banks' arrivals therefore follow the wire that each trunk lost:
bank 0 first, then banks 2 and 3, and bank 1 last.

Two smaller effects add to it. Near bank 1's fold the trunk's return run lies
beside its outbound run, and the router moved parts of both off the lane with
jogs on M5 and M7, so bank 1's wire is 26 um longer than its spans, and its
buffers 3 and 5 take 33.9 and 32.5 ps, together about 3 ps more than two full
steps on its lane. The lanes also load their wires unequally. Bank 0's lane, the
southernmost of the four, has 0.126 fF of wire capacitance per micron and the
others 0.146 to 0.149 fF, which makes a full step on bank 0's lane 1 to 2 ps
faster at SS. The order and the causes are the same at TT and FF, where the
spread is 20.1 and 18.3 ps, because the same buffers drive the same
parasitics.

Release 1.2 keeps the clock tree of release 1.1, so the trunks stay as they
are. A later change to the trunks would have to match them in routed wire
rather than in path length. Since the router joins consecutive buffers
straight, each fold must stand at a buffer, so that every trunk's spans add up
to its 510 um of path. From the stage delays above, that leaves an estimated 5 to
10 ps of spread at SS, from the lanes and bank 1's jogs, and brings bank 0
about 15 ps later than now. Such a change rebuilds the top's clock tree, so it
needs a new layout and sign-off of the top and cannot be made as an ECO on
release 1.1.

Release 2.0 stands a buffer at each fold. The steps on either side of a fold
are equal among themselves, and the two sides share the seven steps so that
the longest is least, which keeps every step within 80 um. The buffer at the
trunk's end is dropped, so each trunk keeps eight buffers and 510 um of path.
The run back lies one M6 strap pitch (5.4 um) north of the lane, so that it
does not share the lane with the run out, and bank 1's lane is at 11.61 um,
clear of the strap pair at 12.39 um beside which the router had moved it onto
M4. The arrivals at the banks' pins are given below, from ``make
clock-split`` on the base layout of release 2.0 (both levels at 800 ps,
before the top's hold and VT stage), with the flow's own parasitics, before
and after the change.

=============  ==================  ==================  ==================
Bank           SS                  TT                  FF
=============  ==================  ==================  ==================
bank 0         255.6, 271.6 ps     201.1, 214.5 ps     173.0, 185.0 ps
bank 1         275.0, 273.1 ps     218.2, 216.0 ps     188.8, 186.5 ps
bank 2         267.6, 276.5 ps     211.3, 218.7 ps     182.2, 188.8 ps
bank 3         270.6, 273.4 ps     213.9, 216.1 ps     184.6, 186.4 ps
spread         19.3, 5.0 ps        17.0, 4.2 ps        15.8, 3.8 ps
=============  ==================  ==================  ==================

Every trunk now has 507 to 517 um of routed wire. What spread is left comes
from the lanes' loads, bank 0's being the lightest, and from 10 um of jogs on
bank 2's last step. In flat timing of the same layouts the latest register
at SS, late with the derate, is 507.6 ps (515.3 ps before), and the skew with
the controller's registers is 58.7 ps at SS and 63.2 ps at FF (68.9 and
65.0 ps before). The worst clock slew at SS is 56.4 ps, in the top's own
tree, and at most 41.7 ps on the bank trunks.

11. Power
=========

11.1 Grid
---------

The top's grid has M9 and M8 straps fed by VDD and VSS bumps. Each rail's
bumps are on a 50 um pitch over the whole top, about 50 of each, and the VSS
bumps are offset from the VDD bumps by 25 um in both directions. M7 straps tie
M8 down to the M6 straps of the banks and of the top's own regions. Each bump
is modelled as feed points on the straps beneath it.

11.2 IR drop
------------

The limit is 3% static drop on each rail at 1.25 times each workload's power.
Static drop scales with current, so the limit at the workload's own power is
3 / 1.25 = 2.4%, or 15 mV at 0.63 V. The drops of the two levels add, so the
limit is shared as below.

=======  ======  ==============================================================
Level    Share   Path
=======  ======  ==============================================================
top      1.9%    bumps through M9, M8 and M7, carrying the whole design's current
bank     0.5%    the bank's own grid from its M6 straps down to M1
sum      2.4%
=======  ======  ==============================================================

The two workloads are line-rate 65-byte traffic with a read every cycle, from
the testbench's workload run, and the shift of a 0011 pattern through every
chain at 250 MHz in mode shift. SRAM power is an estimate, given below.

=====================  ===========  ==========
Macro                  Active       In shift
=====================  ===========  ==========
``fakeram_256x128``    3.0 mW       0.1 mW
``fakeram_256x64``     1.5 mW       0.1 mW
``fakeram7_64x28``     0.5 mW       0.1 mW
=====================  ===========  ==========

With every macro active the SRAMs draw 65 mW, and 3.8 mW in shift. Every drop
figure that rests on these is an estimate.

12. Timing targets
==================

The port budgets are input and output delays against the mean clock arrival at
the port registers, in mode func, with minimum delays of 0. They are given
below.

============  ===========  ===============
Ports         Clock        Budget each way
============  ===========  ===============
``ing_*``     ``clk``      330 ps
``tail_*``    ``clk``      375 ps
``rd_*``      ``clk``      415 ps
``desc_*``    ``clk``      330 ps
``cfg_*``     ``cfg_clk``  4 ns
============  ===========  ===============

Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. Setup
uncertainty is 25 ps and hold uncertainty 8 ps on every clock in every mode,
with 5% on-chip variation. Setup and hold are met in func, shift and capture
at both corners below. SLVT cells are at most 28% of the instances at each
level.

======  ========  ===========  ======
Corner  Voltage   Temperature  RC
======  ========  ===========  ======
SS      0.63 V    100 C        max
FF      0.77 V    0 C          min
======  ========  ===========  ======

13. Verification
================

13.1 Models
-----------

A reference model in SystemVerilog comes before the RTL, and the self-checking
top-level testbench is written from this specification and the interface
datasheet by an engineer other than the RTL's author. The line lifecycle and
the bank pipeline are model-checked in Murphi before their RTL. ``make model``
runs both, and each counterexample becomes a case of the races run. The models
are listed below.

==================================  ===========================================================
Model                               Scope
==================================  ===========================================================
``model/murphi/pbc_lifecycle.m``    messages between allocator, bank and core: stash,
                                    descriptor, read, release and reuse of an ID, with
                                    unexpected messages as errors
``model/murphi/pbc_bank_pipe.m``    one bank cycle by cycle: tag read, compare, hold, data read,
                                    against stash writes and invalidates of the same set and way
==================================  ===========================================================

They check ownership, data, order and deadlock. They rest on these decisions:
writes come first, a write to the set and way that a read has matched turns
the read into a miss, stash writes and invalidates keep one latency with the
invalidate held a cycle on a clash, a core releases a packet only after all
its read responses, and a release of an ID that no core holds is dropped.

The lifecycle model runs at 2 IDs, one set of 2 ways standing for every bank,
set and way, 2 reads in flight and 2 values of ``BASE``, with data values as
packet generation numbers modulo 2. It also runs at 3 IDs and 3 ways with a
fixed ``BASE``, and with releases of any ID at any time from a source other
than the holder. The runs with these stray releases check ownership, order
and liveness only, once with no limit on the packets that the core holds and
once with a core that holds one packet at a time. They check that a release
is acted on only for a packet whose descriptor has been taken, and that the
release queue can always drain, so that stray releases never stop the
channel. Stash writes and invalidates travel one ordered path, which stands
for their equal latency and the one-cycle wait of a clashing invalidate. One timing fact is a
rule of the model: an ID's invalidates reach the tag macros before the next
packet with that ID can send its descriptor (3 cycles against at least 5).
Each packet has one header line, and reads after a release are not modelled,
since a bank read changes no state.

The bank model steps every edge of the request skid, tag read, compare
register, hold buffer, data read, syndrome register, response queue (1 and 2
entries) and output register, with the boundary and encode registers on the
write side, at one set, 2 ways and 3 reads in flight. It checks that a hit
returns the data that its tag compare matched, that responses keep request
order, that no buffer overflows, that every state can drain, and that a read
hits when its line's stash write entered the bank at least one edge before it.
Runs at 4 reads in flight take about 4 minutes and are left out of
``make model``, and a queue of 3 entries is not run, since its credit never
binds at 3 reads.

The runs of ``make model`` on the rules as designed are given below, with
their states and times from a run with the verifier on two threads and the
rule removals on one, since with several threads the first counterexample
found can depend on thread timing. Every run found no error, every removal
ended on its counterexample, and the whole target took 4.5 minutes.

=========================  =====================================================  ==========  ======
Run                        Setting                                                States      Time
=========================  =====================================================  ==========  ======
``lifecycle``              2 IDs, 2 ways, 2 reads, 2 values of ``BASE``           9,736       0 s
``lifecycle_three_ids``    3 IDs, 3 ways, release queue of 3, fixed ``BASE``      230,336     4 s
``lifecycle_stray``        stray releases, 1 read, fixed ``BASE``                 913,296     17 s
``lifecycle_stray_core1``  as above, with a core that holds one packet            89,400      2 s
``bank_pipe``              response queue of 2 entries, 3 reads                   583,560     75 s
``bank_pipe_queue1``       response queue of 1 entry, 3 reads                     562,032     73 s
=========================  =====================================================  ==========  ======

Each rule was removed once, and each removal gives a counterexample, so every
rule is needed. The results are given below.

=========================  ======================================================  =====================================================
Rule removed               Counterexample                                          Bench case
=========================  ======================================================  =====================================================
equal latency              a stash write lands in a way that holds a live line     ``+test=races`` invalidate against stash write
descriptor after write     the owner's read misses its own line                    every run: no descriptor before a stashed line's write
release after responses    the owner's read misses its own line                    interface rule for cores, no bench case
ID freed after invalidate  a live line is lost                                     ``+test=capacity`` reuse of one ID
``BASE`` waits for idle    a stash write lands in a way that holds a live line     ``+test=cfg`` ``BASE`` written under traffic
drop of an unheld release  acted on at once, a release frees a packet that no      ``+test=release`` releases of a packet being
                           core holds                                              received and of one whose descriptor waits
drop of an unheld release  waiting instead, stray releases fill the release        ``+test=release`` stray releases queued ahead of
                           queue and a core that holds one packet stops the        a held packet's release
                           channel
drop of a free ID          an ID is freed twice                                    ``+test=release`` releases of free IDs
kill of a read in T1       a hit returns a line written after its compare          none: at the ports the kill in H always follows it
kill of a read in H        a hit returns a line written after its compare          ``+test=races`` held read across a ``BASE`` change
tag-read stall             tag macros read and written in one cycle                ``+test=capacity`` reads into a crowded bank
data-read stall            data macros read and written in one cycle               ``+test=capacity`` reads into a crowded bank
response credit            the response queue overflows                            ``+test=backpressure`` held ``rd_rsp_ready``
=========================  ======================================================  =====================================================

The models also showed two limits of the rules. A release of an ID whose
descriptor has not been taken is always a stray or a duplicate, because a core
learns IDs from descriptors. Had such releases waited, four of them would fill
the release queue, and a core at its capacity that waits for its own release
to be accepted would stop the channel, so they are dropped (section 4.4). A
stray release that comes once the next packet with its ID is held still
releases that packet, since nothing at the release channel tells it from the
holder's. And with one ``BASE``, every rewrite of a way carries the same tag,
so a missing kill shows at the ports only across a ``BASE`` change.

13.2 Testbench runs
-------------------

The planned runs of the testbench are listed below by their plusargs.

======================  =======================================================================
Run                     Traffic and checks
======================  =======================================================================
``+test=workload``      65-byte packets offered every two cycles, a read every cycle, each
                        packet released once its descriptor is taken. Prints
                        ``FIGURE ingress_lines_per_kcycle`` and
                        ``FIGURE read_lines_per_kcycle`` and gives the activity for power.
``+test=idle``          single requests without contention. Prints
                        ``FIGURE read_latency_idle_cycles``, and checks the tail latency and
                        that a read taken 2 cycles after its line hits.
``+test=protocols``     every header kind of the parsing rules, ``HDR_LINES`` 0 to 2, and
                        back-to-back two-line headers with releases at line rate. Checks each
                        descriptor field, stash decision and tail address against the model.
``+test=backpressure``  ``tail_ready``, ``desc_ready`` and ``rd_rsp_ready`` held low at random
                        and across packet ends, in two rounds whose stalls are drawn from two
                        seeds.
``+test=capacity``      all 512 IDs in flight, one packet held while thousands pass,
                        truncation past 255 lines.
``+test=races``         reads against stash writes, releases and reuse of an entry, an
                        invalidate and a stash write to one bank and way in one cycle, and the
                        models' counterexamples.
``+test=release``       with every ID held, so that an ID freed by mistake admits the next
                        packet: a release of a packet being received, between its last line
                        and its descriptor, and while ``desc_ready`` holds its descriptor,
                        and a second release while the first is in progress, once the ID is
                        free and once a new packet has it. Releases of free IDs, eight stray
                        releases ahead of one of a held packet, and releases sent with their
                        descriptor's take and in the cycle after it. Checks that ``REL_DROP``
                        counts exactly the releases that no core held, and that the packets
                        of dropped releases keep their lines and IDs.
``+test=readrate``      a read offered in every cycle, each a hit, the banks in turn, with no
                        ingress or releases. Checks one line a cycle and prints
                        ``FIGURE read_lines_per_kcycle_uncontended``.
``+test=cfg``           register access, reset values, configuration writes against traffic,
``+mem_faults``         then ``INJECT`` modes 1 and 2, response status and error counters,
                        and the memory faults below.
``+test=resets``        each reset alone and both together at the minimum length, in
                        mid-traffic, from a random state and in each cycle of a configuration
                        transfer, with an access in the first cycle after each reset.
``+test=shift``         test mode at the ports, with ``scan_en`` changed 400 ps after each of
                        the first four edges of the frame before the one it selects.
                        ``make shift-macros`` runs it with the chip enable of every macro
                        watched, and prints ``FIGURE shift_macro_enables``, which must be 0.
======================  =======================================================================

Release 1.2 adds cases to two of these runs, in its patch of the testbench.
Each runs alone with ``+case=NAME``, and a run without it runs every case.
``make eco-bench-base`` runs each of them on release 1.1's RTL, where those
whose behaviour differs must fail with the message it names.

=======================  ===================================================================
Case                     Traffic and checks
=======================  ===================================================================
``event_err_corr``,      ``+test=cfg``: one event meets a read of its counter at a distance
``event_err_uncorr``,    from ``cfg_req`` that grows a cycle each step, through the cycle in
``event_rel_drop``,      which the read is taken. Each event is returned by the read or by
``event_trunc``          the next one, never by both or neither.
``back_to_back``         three reads of each counter queued back to back, each checked
                         against the model.
``other_counters``       reads of each counter in turn clear that counter alone, and
                         ``PKT_COUNT`` and ``STATUS`` never.
``saturation``           ``REL_DROP`` driven past 65,535, read twice, then three more drops
                         and a third read.
``writes``               writes of all ones and all zeros to each counter and ``PKT_COUNT``
                         clear nothing.
``pkt_count``            reads of ``PKT_COUNT`` never clear it.
``sustained``            the sustained workload with ``INJECT`` set and every counter read
                         periodically; the reads of each counter sum exactly to the events
                         injected.
``cfg_reset_read``,      ``+test=resets``: the reset named (``cfg_rst_n``, ``rst_n``, both)
``core_reset_read``,     in each cycle of a counter read, with the outcomes of the interface
``both_reset_read``      datasheet's section 5 (either ``rst_n`` outcome), and an access in
                         the first cycle after each reset.
=======================  ===================================================================

Release 2.1 adds the base cases below to the testbench itself, and the ``ID``
cases in its patch of the testbench (``eco/pbc_tb_id.patch``).
``make eco-bench-base`` runs each ``ID`` case on release 2.0's RTL, where each
that reads ``ID`` must fail with the message it names.

===========================  ===================================================================
Case                         Traffic and checks
===========================  ===================================================================
``burst_err_corr``,          ``+test=cfg``: a burst of four error reads (one a bank, in
``burst_err_uncorr``,        consecutive cycles), four dropped releases or one truncation meets a
``burst_rel_drop``,          counter read a cycle later each step. Each read returns the count
``burst_trunc``              before the burst and some part of it, and the next read the rest.
``saturation_err_corr``,     ``ERR_CORR`` or ``ERR_UNCORR`` driven past 65,535, read at 65,535,
``saturation_err_uncorr``    then 0, then 3 after three more events.
``saturation_trunc``         the same for ``TRUNC``; 16.8 million cycles, so it runs only when
                             named.
``cfg_reset_before_take``    ``+test=resets``: a counter read in the first cycle after
                             ``cfg_rst_n``, and ``cfg_rst_n`` again before the core domain
                             takes it; the counter keeps its count.
``id_idle``, ``id_write``,   ``+test=cfg``: ``ID`` reads idle and between counter reads under
``id_unlisted``,             line-rate traffic (no count lost or cleared), a write to ``ID``
``id_traffic``               then a read, and reads of 0x0028 and other unlisted addresses.
``id_in_reset``,             ``+test=resets``: an ``ID`` read issued while ``rst_n`` is low
``id_after_reset``           (acknowledged after initialisation with 0x0000_0201), and one in
                             the first cycle after each reset ends.
``id_cfg_reset_read``,       each reset in mid-read of ``ID``, with the outcomes of the
``id_core_reset_read``,      interface datasheet's section 5.
``id_both_reset_read``
===========================  ===================================================================

Under ``+mem_faults`` the simulation models of the three macros store some
written words with bits inverted, as a soft error would leave them. Without
the plusarg they behave as the kit's models. A word is picked by a key in its
own bits, so the testbench chooses each fault through the data it sends, and
the testbench's model applies the same rules. The rules are given below.

===================  ===============================================  ===============================================
Macro                Word that takes a fault                          Bits inverted
===================  ===============================================  ===============================================
``fakeram_256x128``  each 64-bit half with bits 23:0 at 24'hC0DEEC    bits 25:24 give the count (1 or 2), bits 31:26
                                                                      the first bit and bits 37:32 the second
``fakeram_256x64``   bits 63:32 at 32'hEC51DE0B                       bits 7:6 give the count, bits 5:0 the first
                                                                      bit and bits 13:8 the second
``fakeram7_64x28``   bit 27 (valid) low                               bit 27
``fakeram7_64x28``   bit 27 high and bits 25:9 at 17'h06ECC, which    bit (bits 8:0 modulo 28)
                     ``BASE`` 0x6ECC gives
===================  ===============================================  ===============================================

The cases below use them. They run last in the cfg run. ``make
mem-fault-cases`` runs each alone on the RTL, where it must pass, and without
``+mem_faults``, where it must fail. It also runs them on four RTL copies with
a defect each (a syndrome bit of word 3 inverted in the correction, a check-bit
error of word 5 taken as uncorrected, an invalidate of way 1 that writes bit
22, and a tag compare without the parity term), where the case named must
fail.

==================  ==================================================================================
Case                Traffic and checks
==================  ==================================================================================
``memory_words``    each single error of the 64 data bits and 8 check bits and 40 random double errors
                    (data and data, data and check, check and check) in each of the eight words, in
                    each bank, one fault a line. 3,584 one-line packets over seven core resets,
                    since IDs go in order from reset and each line's bank is then known. Each read
                    returns ``CORRECTED`` with the line as received or ``UNCORRECTED`` with that word
                    as stored, and ``ERR_CORR`` and ``ERR_UNCORR`` count them exactly.
``memory_tags``     64 one-line packets under ``BASE`` 0x6ECC. A read of each line and a read of the tag
                    that its entry now holds, at the same bank and set, must both miss. For the parity
                    bit and for each tag bit the parity check alone decides.
``memory_invalid``  reads of tag 0 at all 256 sets after a core reset, and reads of tags 0 and
                    26'h0400000 at each entry freed by the release of 16 packets with two header lines,
                    which must all miss.
==================  ==================================================================================

13.3 Own checks
---------------

Besides the sign-off command, the project's own scripts report each stagger
slot's flop share and each chain's length against section 8, simulate a shift
through every chain on the final netlists, run a short four-state simulation
in which no control output is unknown after reset, run the stagger
controller's bench, watch every SRAM's chip enable through the testbench's
shift run, run the memory fault cases on defective RTL, prove the surviving
mutants that no test can reach equal at their ports, hold the SLVT
share, the outline and the bank's utilization to their targets, time both
levels flat for insertion delay and skew, read the slew at every pin of the
clock trees at SS, TT and FF, and hold the placed design to the floorplan and
scan targets of sections 8 and 9. Each of them is shown failing once on a bad
input kept in ``tests/cases``.

14. Planned figures
===================

The plan set the figures below before the first synthesis. The runs settled
each of them, and the table gives the value of release 1.1 with the run that
settled it. Run 015 rebuilt release 1.1 from its commit and gave the layouts
and figures of run 014 again. Section 1.2 gives why the sizes differ from the
plan.

=================================  ================  =========================  ====================
Figure                             Planned           Settled                    Run
=================================  ================  =========================  ====================
bank placed instances              25,000            15,746                     runs/014, sign-off
top placed instances, own          16,000            35,200                     runs/014, sign-off
``RSP_QUEUE_DEPTH``                2                 3                          runs/001
bank flops                         3,500             4,045                      runs/001, scan report
                                                                                of runs/014
top flops                          at most 5,500     5,490, and 12 of the       scan report of
                                                     stagger controller         runs/014
bank cell area                     4,300 um2         2,544 um2                  runs/014, sign-off
chain length, bank and top         438 and 688       505 to 506 and 686 to 687  scan report of
                                                                                runs/014
insertion delay, far bank          370 ps            472 ps at SS for bank 3:   ``make clock-split``
                                                     281.3 ps to its pin and    and bank sign-off,
                                                     190.9 ps mean inside it    runs/014
IR drop, top and bank              1.9% and 0.5%     top 1.28% VDD, 1.66% VSS,  runs/014, sign-off
                                   (limits)          bank 0.26% VDD, 0.29% VSS
=================================  ================  =========================  ====================

The flop counts are those of ``RSP_QUEUE_DEPTH`` 3, at which each bank clocks
18.7% of the flops and the top 25.3%, against 30% at most (section 8.2). The
bank's cell area is smaller than planned with its instance count, so its core
is 78.46 x 217.89 um at 54.25% utilization. The insertion delay is a mean at
SS. Bank 3 is the farthest bank from the corner, but bank 1's trunk arrives
latest (section 10.2), and the latest register of both levels, with the 5%
derate, arrives at 519.5 ps. The IR figures are those of the functional
workload and rest on the estimated SRAM power of section 11.2. The shift
workload gave 1.00% and 1.02% at the top and 0.19% and 0.18% in a bank.

15. Release 1.2
===============

Release 1.2 made the four status counters of release 1.1 (commit fc32b30)
clear on a read. It was built as an ECO on release 1.1's routed top, and is
rebuilt from its release commit, 3aaf1d2. From release 2.0 the change is part
of the RTL, the reference model and the testbench, and the ECO stage, its
patches and its sign-off configuration are gone, since the layout that they
edited is no longer built.

15.1 Counters
-------------

In release 1.1 ``ERR_CORR``, ``ERR_UNCORR``, ``REL_DROP`` and ``TRUNC``
saturate at 65,535 and clear only on ``rst_n``, so once one of them saturates
software can no longer read a rate from it without resetting the core domain.
In release 1.2 each of them clears in the cycle in which the core domain loads
it into the read register. The read returns the count before that cycle, and
the events of that cycle are counted after the clear, so the counter then
holds them and no event is lost. A write to any of the four has no effect and
clears nothing. ``PKT_COUNT`` still wraps and is never cleared. What software
sees is given in the Flense-PBC interface datasheet, section 6.1.

In release 1.1 every access, read or write, crosses from the configuration
domain to the core domain with its register index. In release 1.2 a read
carries its index and a write crosses with no index, so a write never clears
a counter. In the core domain, each counter loads the events of the current
cycle in place of its saturating sum when the read being served names it. The
saturating adders stay, and they feed the counters in every other cycle.

A reset can cut a read short after the core domain has cleared the counter.
A ``cfg_rst_n`` in that phase loses the count that the read took. A ``rst_n``
in the same phase has two outcomes, which depend on whether the configuration
domain sees the short idle level of the transfer: the read returns the count
taken before the reset, or the core domain serves the read again once it has
initialised and returns the count since the reset. The interface datasheet,
section 5, gives every outcome. The testbench accepts either ``rst_n`` outcome
and no other, and it asserts each reset alone and both together during a
counter read, in each phase of the transfer.

15.2 Size
---------

The change adds no register and no port, and the bank is not changed. In
release 1.2 it added 103 cells in ``pbc_cfg`` at the top, against about 80
in the plan: a gate in front of the D pin of each of the 64 counter bits, the
decode of a counter read from ``service``, the register index and the core
reset, a keep signal for each counter, a count of the banks' four corrected
and four uncorrectable flags, and the qualifier that keeps a write's index
from crossing. The worst path through them ran from the core reset register
through the reset tree, the read decode and the clear to a counter bit, with
+25.3 ps of setup at SS in run 016.


16. Release 2.0
===============

Release 2.0 is a new layout of both levels, built for an 800 ps core clock.
Each level has one GDS, which is signed off at two speed grades. The function
is release 1.2's, cycle for cycle: the RTL is release 1.1's with the counters
of section 15 folded in, and the reference model and testbench are release
1.2's. Release 1.2 itself is rebuilt from its release commit, 3aaf1d2.

16.1 Speed grades
-----------------

The two grades are given below. Each is a variant of the level's own sign-off
configuration, with a design file of its own, so that the testbench, its power
workload and the period check run at the grade's period. The shift and
capture modes (an 800 ps reference and groups at 4 ns), ``cfg_clk``, the port
budgets in ps, the uncertainty, the derates and every other limit are the
same in both grades.

=========  ==========  ===================================  ===================================
Grade      ``clk``     Configuration                        Goals of its own
=========  ==========  ===================================  ===================================
1.2 GHz    833 ps      ``signoff/pbc_*.toml``, the default  idle read latency 10 cycles, idle
                                                            tail latency 3 cycles
1.25 GHz   800 ps      the same files, ``-D grade=1250``    the same, and a period of at most
                                                            0.800 ns
=========  ==========  ===================================  ===================================

The functional constraints of a grade are ``pbc_LEVEL_func_GRADE.sdc``, which
sets the core period and reads the mode's constraints. The layout's own
constraints are those of the 1.25 GHz grade. The 1.25 GHz top takes the power
and verdict of each bank from the bank's run of the same grade. Both grades
count the SRAM power that each macro's kit view gives, and nothing more, at
both levels. The views give each macro more than the estimates of section
11.2, and their power scales with the period, so the figures of both grades
are estimates of the same kind. Release 2.0 added the estimates scaled by
833/800 to the views at 1.25 GHz, which counted the SRAM power about twice
there (67.7 mW of the top's 260.0 mW); release 2.1 counts the views alone
(section 17.5).

16.2 Budgets at 800 ps
----------------------

The port budgets of section 12 are in ps and do not change, so at 800 ps the
logic behind each port has 33 ps less than at 833 ps: 470 ps behind the
ingress and descriptor ports, 425 ps behind the tail port and 385 ps behind
the read port. The other figures that count periods change as given below.

=====================================  ==================  ==================
Figure                                 1.2 GHz             1.25 GHz
=====================================  ==================  ==================
bound between ``clk`` and ``cfg_clk``  833 ps              800 ps
bound on ``rst_n`` to ``pbc_reset``    833 ps              800 ps
bank's share of a port path            283 ps              283 ps
top's share, south and north ports     550 ps              517 ps
top's share, read request and ready    450 ps              417 ps
scan enable tree in the layout         383 ps              383 ps
port registers about their mean        42 ps (5%)          40 ps (5%)
=====================================  ==================  ==================

The bank registers every port, so its part of a port path is the input or
output buffer, the hold cells and the register. At 833 ps the top took 550 ps
and the bank kept 283 ps. At 800 ps with the same split the bank would keep
250 ps, less than its input paths take once their hold cells are in, so the
bank keeps its 283 ps and the top's share falls to 517 ps. The top's timing
of the paths into the banks reads the banks' timing views, so the split
decides only each level's own sign-off. The layout gives the bank's scan
enable tree the 383 ps that it had at 833 ps; with 350 ps the enable of the
bank's boundary clock gate missed by 140 ps at placement, and the repair's
900 buffers took the bank to 54.69% utilization.

16.3 Hold and threshold stages
------------------------------

The top's hold stage loads the slow and the fast corner in all three modes.
Hold does not depend on the period, so it is met in every case. Each fix takes
the place and cell that cost least setup at SS. Its setup floor guards the
1.2 GHz grade's 833 ps; a fix that takes the 800 ps setup below its guard
still goes in, is listed, and counts against the 1.25 GHz grade alone. An
input port path needs hold delay at FF against a minimum input delay of 0,
and takes it on the port register's own D pin, where its setup budget is
known, and never on a net that other paths share.

The threshold stage then puts SLVT cells on the worst paths by slack, within
the 28% share, only where a swap gains setup at SS. A swap speeds every path
through the cell at FF too, so the stage never swaps a hold cell, swaps a cell
only where its FF hold slack stays above the margin in all three modes, and
is followed by the hold check again. Other SLVT cells that the repairs left go
back to LVT where their paths keep their margin.

16.4 Trunk fold
---------------

Each bank trunk stands a buffer at its fold (section 10.2), so that no step
spans the fold and every trunk keeps its 510 um of path in routed wire. The
four banks' clock arrivals at their pins are held within 5 ps of each other
at SS.

16.5 Spare cells
----------------

Both levels carry spare cells, so that a later functional change can be made
in metal only. A group holds one each of ``TIELOx1``, ``NAND2x1``,
``NOR2x1``, ``INVx1``, ``AOI22x1``, ``OAI22x1``, ``BUFx2`` and ``TIEHIx1``,
all LVT, abutted in one row. Every gate input is tied to the group's tie-low
output, the tie-high output is left open as a spare constant one, and every
gate output is open. The groups are placed after global placement, on a grid
over each level's standard-cell regions found from the macros and the rows,
with every point of a region within the level's reach of a group, and they
are kept from every repair and resizing step. The counts are given below.

=======  =====  ======  ======  ==================================
Level    Reach  Groups  Cells   Grid
=======  =====  ======  ======  ==================================
bank     23 um  11      88      one column over the logic between
                                the macro columns
top      30 um  32      256     9 in each strip, 2 x 5 in the west
                                column, 4 in the east column
=======  =====  ======  ======  ==================================

The bank's middle is 41 um wide, so a reach of 30 um would take five groups;
a reach of 23 um gives eleven. No spare register is placed, since a register
kept from every repair would stop the tree builder. A metal-only change is
therefore combinational only: it can change what a register loads, but adds
no state. ``make check-spares`` reports each level's count and the largest
distance from a register to its nearest group, and fails on a register more
than 33 um from a group (the reach, the group's half-length and the
placement's legalisation), a connected output, an input not tied, or a spare
register. The size figures count the spare cells apart from the logic.

16.6 RTL
--------

The RTL is release 1.2's. ``make rtl-proof`` proves it equal to release
1.2's RTL, taken from commit 3aaf1d2 with its counter patch, register by
register at both levels: each side is synthesized, the release netlist is
proved against the release RTL, and the new netlist is proved against the
release netlist with every register paired by name. A register that only the
new RTL has, such as a copy made to split a load, is listed with the register
that it copies. The release keeps every register of release 1.2 and adds none.


17. Release 2.1
===============

Release 2.1 adds a read-only ``ID`` register, so that software can tell one
release or metal revision of the block from another. It is made in metal only
on release 2.0's final top, from the top's spare gates, as a metal fix after
tape-out is made. Release 2.0's RTL, reference model, testbench and scripts
stay as they are, so that make rebuilds its layouts, and the ECO's RTL, model
and testbench changes are patches in ``eco/`` that make applies to copies.
The bank does not change, and its GDS, abstract and views are release 2.0's.

17.1 ID register
----------------

``ID`` is at 0x0024 and reads 0x0000_0201: ``MAJOR`` 2 in bits 15 to 8 and
``MINOR`` 1 in bits 7 to 0 (interface datasheet, section 6). A write to it is
ignored and a read clears no counter. 0x0028 and every other unlisted address
still read 0, and bits 31 to 16 of ``cfg_rdata`` stay 0, since no register
stands behind them.

The value is a constant of the configuration domain, but an ID read crosses
to the core domain and back like every access, because the index and its
crossing exist and a local answer would need a register that the spare groups
lack. An ID read therefore completes only while ``clk`` runs and ``rst_n`` is
released. A read made while ``rst_n`` is low is acknowledged after the core
domain's initialisation, with 0x0000_0201.

The logic is combinational, in front of registers that exist. The
configuration domain's decode takes index 9 as a register, which the 4-bit
index and its crossing already carry (index 15 stays "none"). The core domain
answers index 9 with 0, as it answers every index that it does not know, and
clears nothing. The configuration domain's read multiplexer then sets bits 0
and 9 of ``rdata_q`` when the index is 9, as an OR with the value that the
core domain returned (``eco/pbc_cfg_id.patch``).

17.2 ECO method
---------------

The ECO stage (``flow/scripts/eco_id.tcl``) starts from the database of
release 2.0's hold and VT stage. It moves the pins that
``flow/pbc_top/id_eco.txt`` lists from their nets to others, and checks each
pin's net in release 2.0 first. No cell is added, removed, moved or resized,
filler included. The changed nets are routed alone, in one of three ways:

==========================  =============================================================
Net                         Wiring
==========================  =============================================================
new (a spare's output)      routed whole
gains a pin only            keeps every shape; a branch is routed from its remaining pin
                            nearest the new pins, with its wiring held on it
loses a pin only            keeps its wiring less the stub that served the pin: the wire
                            is taken as a graph of points, segments and vias, and pieces
                            that end at no other piece and no remaining pin go, leaf by
                            leaf
==========================  =============================================================

Every other net is held while the router runs: its wire is detached, a copy
of its shapes stands in as special wiring, and the wire goes back unchanged
afterwards. Segments under the clock tree's non-default rule get a wider copy
for the first route. The router's layers end at M5, so that V5 to M9 take no
new metal. A trial route with the top's own layers, up to M7, lists every
shape on V5 and up that it would remove or add, before the stage proper; a
shape there would need its reason written before a held layer is freed. The
stage stops on any routing violation, any violation in a check of the whole
layout, an antenna violation, an open, or, in the stage proper, a shape on a
held layer. The stock final report and GDS steps then write the layout's
6_final files.

17.3 Gates and nets
-------------------

The change uses five gates of spare group 26, 20 um east of ``u_cfg``, and
moves three pins of ``u_cfg``'s logic. ``snapshot_index_q`` and
``status_read_q`` reach the gates by their registers' inverted outputs. The
gates are listed below.

=====================  ===========  ==========================================================
Gate                   Cell         Function
=====================  ===========  ==========================================================
``spare_g26_nor0``     NOR2x1       index bits 0 and 3 both set
``spare_g26_inv0``     INVx1        its complement
``spare_g26_nand0``    NAND2x1      index bit 1 or 2 set
``spare_g26_oai0``     OAI22x1      ``status_read_q[0]`` or index 9, into the default term of
                                    ``rdata_q[0]``; A2 stays on the group's tie-low
``spare_g26_aoi0``     AOI22x1      ``status_read_q[9]`` or index 9, into the default term of
                                    ``rdata_q[9]``
=====================  ===========  ==========================================================

The decode needs no gate. Its range term was an OR3 of address bits 4, 3 and
2, which put index 8 in range and 9 to 15 out. Its third input moves from bit
2 to bit 3, which is already on its second, so the term becomes bit 4 or bit
3, and index 9 joins the range while 10 to 15 stay out. The ECO changes 16
nets: 5 new, 7 that gain a pin and 4 that lose one. Before the ECO, each
changed net of release 2.0 lay on M1 to M4 and the vias between them, so no
held layer held any of their wiring.

17.4 Masks
----------

The stubs removed lie on M1 to M4 and the vias V1 to V3, and the new wiring
on M1 to M5 and V1 to V4. The change therefore needs new masks of M1 to M5
and V1 to V4, and every mask from V5 up, the base layers and the cells are
release 2.0's. The trial route, which could use M6 and M7, added and removed
no shape there either (runs/020).

17.5 SRAM power
---------------

Release 2.0 added a ``macro_mw`` estimate to the power of each macro's kit
view at 1.25 GHz, where the view's power already exceeds the estimate and
scales with the period. Both levels' 1.25 GHz configurations drop those
entries in release 2.1, and both grades count the kit views alone. The bank's
1.25 GHz configuration is run again on its unchanged layout, since the top
takes each bank's power from the bank run of its grade. The SRAM figures stay
estimates.

17.6 Sign-off
-------------

The ECO has its own configuration, ``signoff/pbc_top_eco.toml`` (name
``pbc_top_eco-GRADE``, both grades as variants), which includes the locked
limits ``signoff/pbc_top_eco.limits.toml``, the top's bumps and the grade's
goals. Its ``[frozen]`` table starts from release 2.0's final top and keeps
the ports, the base layers, the clock tree, the pins, the pin order, the
outline and the layers from V5 up. Its goals are no cell added, removed,
moved or resized, and at most 16 nets routed again, the trial's count.
Equivalence is proved against the patched RTL, synthesized again. The spare
check counts used and free spares by group, and fails on a used spare that
the list does not name, on a listed spare that is not used, and on a free
spare whose inputs are not tied or whose output is connected. Each net that
the ECO does not change is compared with release 2.0's DEF, and each changed
net that only gains or only loses a pin is held to that
(``make check-eco-wiring``). The top's hand-off views come from the ECO's
layout. Release 2.0's own top configuration, ``signoff/pbc_top.toml``, stays
runnable on the same build.
