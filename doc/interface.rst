.. ===========================================================================
.. interface.rst: ports, registers and transfer rules of Flense-PBC
.. ===========================================================================

==============================
Flense-PBC interface datasheet
==============================

Flense-PBC (``pbc_top``) is the header-stash packet-buffer cache of one
network processor cluster. This datasheet gives everything that can be seen
at its ports and registers. Cycle counts are in periods of ``clk`` and are
counted between rising edges: a transfer "at edge 0" is the edge at which
valid and ready are both sampled high.

1. Conventions
==============

1.1 Handshakes
--------------

Every streaming port uses valid/ready. A transfer happens at a rising edge of
``clk`` at which valid and ready are both high. Valid must not depend on ready,
and once raised, valid and its payload hold until the transfer. Ready may rise
and fall at any time, and every ready that the design drives comes straight
from a register.

1.2 Lines and addresses
-----------------------

A line is 64 bytes. Byte ``b`` of a line is carried on ``data[8b+7:8b]``, so
the first byte of a packet is ``ing_tdata[7:0]`` of its first line. Fields of
packet headers are read in network byte order (the byte with the lower index is
the more significant one).

Buffer memory is addressed by line. It holds 512 fixed slots of 256 lines, one
slot for each packet ID. The slot base ``BASE`` is a configuration register that
gives line-address bits 31 to 17, so line ``i`` of packet ``p`` has the 32-bit
line address shown below, whether the line is stashed or not.

.. code-block:: text

   line_addr(p, i) = {BASE[14:0], p[8:0], i[7:0]}

A read request carries a 40-bit byte address. Its line address is bits 39 to 6
(34 bits), and bits 5 to 0 are ignored. The bank and set come from an 8-bit
index, the bytewise XOR fold of the 34-bit line address ``A``, and the tag is
``A[33:8]``.

.. code-block:: text

   index = A[7:0] ^ A[15:8] ^ A[23:16] ^ A[31:24] ^ {6'b0, A[33:32]}
   bank  = index[1:0]
   set   = index[7:2]
   tag   = A[33:8]

A header line ``i`` (0 or 1) of packet ``p`` is stashed in way ``{p[8], i}`` of
its set. Because the slot base is aligned to 2^17 lines, the fold and this way
give every (packet, header line) pair its own tag entry: no two live header
lines ever compete for one way, and a stashed line is never evicted. Line 0 and
line 1 of one packet differ in index bit 0, so they always go to different
banks.

2. Ports
========

2.1 Clock, reset and test
-------------------------

The clock, reset and test ports are listed below.

======================  =====  ==========================================================
Port                    Dir    Description
======================  =====  ==========================================================
``clk``                 in     core clock, 833 ps; test reference clock, 800 ps
``rst_n``               in     core-domain reset, synchronous to ``clk``, active low
``cfg_clk``             in     configuration clock, 10 ns, asynchronous to ``clk``
``cfg_rst_n``           in     configuration-domain reset, synchronous to ``cfg_clk``, active low
``test_mode``           in     high in the scan test modes, static
``scan_en``             in     scan shift enable, sampled by the stagger controller
``scan_in[39:0]``       in     scan chain inputs (bank k on bits 8k to 8k+7, top on 32 to 39)
``scan_out[39:0]``      out    scan chain outputs, low until the chains are stitched
======================  =====  ==========================================================

2.2 Ingress
-----------

Ingress is an AXI4-Stream slave on the west edge. The ingress ports are listed
below.

======================  =====  ==========================================================
Port                    Dir    Description
======================  =====  ==========================================================
``ing_tvalid``          in     line valid
``ing_tready``          out    line accepted at this edge if valid
``ing_tdata[511:0]``    in     line data
``ing_tkeep[63:0]``     in     byte enables, all ones except on the last line
``ing_tlast``           in     last line of the packet
``ing_tuser[15:0]``     in     flow tag, taken from the first line of a packet
======================  =====  ==========================================================

The bytes of a last line that ``ing_tkeep`` enables must be contiguous from
byte 0, and at least one must be enabled. Every other line has all 64 bytes
enabled. The length of a packet is 64 times its lines less one, plus the
enabled bytes of its last line.

The first line after reset, and every line after a line with ``ing_tlast``, is
the first line of a packet. ``ing_tready`` is low at a packet's first line while
no packet ID is free, while the descriptor queue has no free entry for the
packet, while a new ``BASE`` waits for every ID to be free (section 3.1), and
while the core domain is in reset or initialising (section 5). Up to two free
IDs are fetched ahead, and a first line is taken only while one is ready, so a
run of one-line packets is taken at one packet every second cycle, and two can
be taken in consecutive cycles while two IDs are fetched ahead. Packets of two
or more lines run at one line per cycle.

2.3 Tail port
-------------

The tail port sends every line that is not stashed to the buffer memory
controller, on the south edge. Its ports are listed below.

======================  =====  ==========================================================
Port                    Dir    Description
======================  =====  ==========================================================
``tail_valid``          out    line valid
``tail_ready``          in     line taken
``tail_addr[31:0]``     out    line address, ``line_addr(p, i)``
``tail_data[511:0]``    out    line data as received, disabled bytes included
======================  =====  ==========================================================

Lines leave in the order in which they were received. Lines 256 and later of a
packet are dropped (section 3.4).

2.4 Descriptor port
-------------------

One descriptor leaves on the east edge for each packet. Its ports are listed
below.

======================  =====  ==========================================================
Port                    Dir    Description
======================  =====  ==========================================================
``desc_valid``          out    descriptor valid
``desc_ready``          in     descriptor taken
``desc_data[63:0]``     out    descriptor (table below)
======================  =====  ==========================================================

The descriptor fields are given below.

========  ===========================  =========================================================
Bits      Field                        Meaning
========  ===========================  =========================================================
8:0       ``id``                       packet ID, the slot of the packet in buffer memory
22:9      ``length``                   length in bytes, at most 16,383
38:23     ``flow``                     ``ing_tuser`` of the first line
39        ``stash0``                   line 0 is stashed
40        ``stash1``                   line 1 is stashed
41        ``truncated``                the packet was longer than 16,383 bytes
48:42     ``hdr_len``                  header length in bytes (section 3.2), at most 127
50:49     ``vlans``                    VLAN tags seen, 0 to 2
52:51     ``l3``                       0 other, 1 IPv4, 2 IPv6
53        ``ip_options``               IPv4 header longer than 20 bytes
55:54     ``l4``                       0 other, 1 TCP, 2 UDP
56        ``hdr_len_min``              ``hdr_len`` is a lower bound (section 3.2)
63:57     reserved                     0
========  ===========================  =========================================================

Descriptors leave in packet order. A descriptor is emitted only after every
stash write of its packet has been written into its data macros and the
packet's last tail line has been taken on the tail port, so a core that acts on
a descriptor finds every line of the packet in place.

2.5 Read port
-------------

Cores read stashed lines on the east edge. The read ports are listed below.

======================  =====  ==========================================================
Port                    Dir    Description
======================  =====  ==========================================================
``rd_req_valid``        in     request valid
``rd_req_ready``        out    request accepted at this edge if valid
``rd_req_addr[39:0]``   in     byte address of the line, bits 5 to 0 ignored
``rd_req_id[7:0]``      in     request tag, returned with the response
``rd_rsp_valid``        out    response valid
``rd_rsp_ready``        in     response taken
``rd_rsp_data[511:0]``  out    line data, all zeros on a miss
``rd_rsp_id[7:0]``      out    ``rd_req_id`` of the request
``rd_rsp_status[1:0]``  out    outcome (table below)
======================  =====  ==========================================================

Every request gets exactly one response. Responses to requests for the same
bank return in request order, and responses from different banks may overtake
each other, so the core matches them by ``rd_rsp_id``. The response status is
given below.

======  ===============  ===================================================================================
Value   Name             Meaning
======  ===============  ===================================================================================
0       ``HIT``          the line was stashed, data as received on ingress, disabled bytes included
1       ``CORRECTED``    the line was stashed, and one bit of one 64-bit word was corrected
2       ``UNCORRECTED``  the line was stashed, and a 64-bit word held two bad bits; that word as stored
3       ``MISS``         the line is not stashed; read it from buffer memory
======  ===============  ===================================================================================

2.6 Release channel
-------------------

A core releases a packet on its own channel on the east edge. A release has no
response. The release ports are listed below.

======================  =====  ==========================================================
Port                    Dir    Description
======================  =====  ==========================================================
``rd_rel_valid``        in     release valid
``rd_rel_ready``        out    release accepted at this edge if valid
``rd_rel_id[8:0]``      in     packet ID to release
======================  =====  ==========================================================

Every release is accepted, whatever its ID. It is acted on only if the ID is
held, which means that the descriptor with that ID has been taken on the
descriptor port and no release of the ID has been acted on since. The
packet's stashed lines are then invalidated, and its ID returns to the free
list after the invalidates have been issued. Any other release is dropped and
counted in ``REL_DROP``. A dropped release never waits for its ID to change
state, so it cannot hold up the channel, and it has no effect on a later
packet that takes the ID.

A release is checked against the state of its ID after the second edge from
its acceptance, and a dropped release leaves the channel's queue at the next
edge (section 3.3). Releases queued ahead of it move its check later, by one
cycle for each dropped one and by a few cycles for an acted-on one that waits
behind stash writes and line map writes. A release accepted in the cycle in
which its descriptor is taken, or later, is therefore acted on. The queue
holds four releases, and while it holds dropped releases alone,
``rd_rel_ready`` is low for at most 4 cycles.

A core must release a packet only after it has received the responses to all
its reads of that packet, and must release each packet once. A stray or
repeated release of an ID cannot be told apart from the release of the packet
that holds the ID at that time. Once the descriptor of the next packet with
that ID has been taken, such a release releases that packet, and so does one
accepted shortly before that descriptor is taken whose check comes after it.

2.7 Configuration port
----------------------

The configuration port is a four-phase request/acknowledge port on ``cfg_clk``,
on the north edge. Its ports are listed below.

======================  =====  ==========================================================
Port                    Dir    Description
======================  =====  ==========================================================
``cfg_req``             in     access request
``cfg_ack``             out    access done
``cfg_write``           in     1 write, 0 read
``cfg_addr[15:0]``      in     byte address of a 32-bit register
``cfg_wdata[31:0]``     in     write data
``cfg_rdata[31:0]``     out    read data, valid while ``cfg_ack`` is high after a read
======================  =====  ==========================================================

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
stable, and holds them until ``cfg_ack`` rises. It then lowers ``cfg_req``, and
the design lowers ``cfg_ack``. A new request may start once ``cfg_ack`` is low.
An access is acknowledged only after it has taken effect in the core domain, so
it takes several cycles of each clock. The core domain takes a read in one
cycle of ``clk`` between the rise of ``cfg_req`` and the rise of ``cfg_ack``,
and the read returns the register's value in that cycle. A ``rst_n`` in between
can make it take the read again (section 5). ``cfg_rdata`` is defined only
while ``cfg_ack`` is high after a read. After a write, and while ``cfg_ack`` is
low, it has no defined value.

3. Operation
============

3.1 Ingress and stashing
------------------------

At the first line of a packet a free packet ID is taken. From reset the IDs are
taken in order 0, 1, 2 and so on. Once IDs have been released, any free ID may
be taken, so a core must learn a packet's ID from its descriptor. Line 0 of the
packet is stashed when ``CTRL.HDR_LINES`` is 1 or 2. Line 1 is stashed when
``CTRL.HDR_LINES`` is 2, the packet has a line 1, and the header length from
line 0 is over 64 bytes. Every other line leaves on the tail port with its line
address.

``CTRL`` is sampled as a packet's first line leaves the ingress register, which
a tail-port stall can delay, and holds for the whole packet. A packet taken
before a ``CTRL`` write is acknowledged can use the old or the new value. Every
packet taken after the acknowledge uses the new one. A new ``BASE`` moves every
header line to another set, so it is applied only while no packet is in flight:
once a ``BASE`` write that changes its value has been acknowledged,
``ing_tready`` is low at the next packet's first line until every ID is free,
and that packet is the first with the new base.

3.2 Header parsing
------------------

The splitter reads only line 0 of a packet, and reads its bytes whether or not
they are enabled. The rules are given below in order.

=====  ===========================================================================
Step   Rule
=====  ===========================================================================
1      The EtherType is at bytes 12 and 13. A value of 0x8100 or 0x88A8 is a VLAN tag,
       and the next EtherType follows 4 bytes later. At most two tags are taken: a
       third tag gives ``l3`` = 0. The L3 header starts after the last EtherType.
2      EtherType 0x0800 with version 4 and IHL of 5 or more is IPv4. The L3 header is
       4 x IHL bytes. The L4 protocol is the byte at L3 + 9.
3      EtherType 0x86DD with version 6 is IPv6. The L3 header is 40 bytes. The L4
       protocol is the next-header byte at L3 + 6. Extension headers give ``l4`` = 0.
4      Protocol 6 is TCP. The header is 4 x (data offset) bytes, the data offset being
       the upper nibble of byte L4 + 12; a data offset below 5 counts as 5. Where that
       byte lies past byte 63, the header is taken as 20 bytes and ``hdr_len_min`` is set.
5      Protocol 17 is UDP, with an 8-byte header.
6      ``hdr_len`` is the end of the L4 header where ``l4`` is TCP or UDP, else the end
       of the L3 header where ``l3`` is IPv4 or IPv6, else the start of the L3 header.
       It saturates at 127.
=====  ===========================================================================

Line 1 holds headers when ``hdr_len`` is over 64 or ``hdr_len_min`` is set.

3.3 Latencies
-------------

The fixed latencies without contention are given below. They assume that no
port is held not ready, that the packet has an ID, and that no other line or
request competes for the same resource. Each is counted from the edge that
accepts the input (edge 0) to the first edge at which the output's valid is
sampled high, or, for the macro write, to the edge at which the macro takes the
write. A release's check is counted to the edge after which the state of its
ID decides it, its drop to the edge at which it leaves the release queue, and
its count to the edge after which ``REL_DROP`` includes it.

=============================================================  ==========  ===========
Path                                                           Cycles      Bound
=============================================================  ==========  ===========
ingress line accepted (edge 0) to data-macro write edge        5           10
ingress line accepted to ``tail_valid`` with that line         3
read request accepted (edge 0) to ``rd_rsp_valid``             10          13
release accepted to its invalidates at the tag macros          at most 8
release accepted to the check of its ID                        2
release accepted to its drop                                   3
release accepted to its count in ``REL_DROP``                  5
=============================================================  ==========  ===========

A read request accepted at edge 2 or later, after an ingress line was accepted
at edge 0 and both ran without contention, sees that line's stash write.

3.4 Length and truncation
-------------------------

A packet longer than 16,383 bytes is truncated. Lines 0 to 255 are kept, later
lines are accepted on ingress and dropped, ``length`` is 16,383 and ``truncated``
is set. The packet ends with the line that carries ``ing_tlast`` as usual.

3.5 Reads
---------

A read compares the tags of the four ways of its set. A match on a valid entry
with good parity is a hit, and the line's eight 64-bit words are checked with
SEC-DED codes. Reads of a line after its descriptor has been taken and before
its packet is released return ``HIT`` or ``CORRECTED``, or ``UNCORRECTED`` when
two bits of a word are bad.

A bank performs one access per macro per cycle. Stash writes and invalidates
come first, and a read waits in the bank while they use its macros. A stash
write or invalidate of the set and way that a waiting read has matched turns
that read into a miss, so a read never returns a line that was written after
its tag compare.

4. Resources that requests share
================================

The outcome wherever two requests can meet on one address or resource is given
below.

==============================================  =====================================================================
Case                                            Outcome
==============================================  =====================================================================
stash write and read of one line                Without contention, a read whose request is accepted 2 or more cycles
                                                after the line was accepted on ingress hits. An earlier read may hit or miss. No core
                                                can know the line's address before its descriptor, so only a core that
                                                guesses IDs sees a miss.
read and release of one packet                  The core releases only after all its reads of the packet have
                                                responded. A read sent after the release returns the line, a miss, or
                                                the line of a later packet with the same ID and line, in any order.
invalidate and stash write in one bank          A stash write and an invalidate of different ways share a cycle. Of the
                                                same way, the invalidate waits one cycle. Both take the same number of
                                                cycles from the allocator to the tag macro, so neither overtakes.
release of an ID that is not held               Dropped and counted in ``REL_DROP`` (section 2.6) when the ID is free,
                                                belongs to a packet still being received or to one whose descriptor
                                                waits to be taken, and when it repeats a release that is still in
                                                progress. No later packet with the ID is affected.
release in the cycle of its descriptor's take   Acted on when accepted in the cycle in which its descriptor is taken
                                                or later. One accepted up to two cycles before that take is acted on
                                                as well, because its check comes after the take (section 3.3).
a set with four valid ways                      Cannot take another header line's way, and never needs to: each header
                                                line has its own way (section 1.2). No line spills for lack of a way.
all 512 IDs in flight                           ``ing_tready`` is low at the next packet's first line until a release
                                                frees an ID. Lines of packets already started are still accepted.
configuration write against traffic             A packet taken before a ``CTRL`` write is acknowledged can use the
                                                old or the new value. Every packet taken after the acknowledge uses
                                                the new one. A ``BASE`` write that changes its value applies from the
                                                first packet that starts once every ID is free, and ingress waits for
                                                that (section 3.1). ``INJECT`` applies from the next stash write.
two responses for the read port in one cycle    One bank's response leaves per cycle; the others wait in their banks.
status counter read in the cycle of an event    The read returns the count before the event, and the counter keeps
                                                the event (section 6.1).
two reads of one status counter                 The second returns the events counted after the first was taken.
==============================================  =====================================================================

5. Resets and initialisation
============================

Both resets are synchronous and active low. The effects of each are given
below.

==============================  =============================================================================
Event                           Effect
==============================  =============================================================================
``rst_n`` low                   Every core-domain register returns to its reset value. Packets in flight, queued
                                descriptors, pending releases and read responses are lost, and every ID is free.
                                ``ing_tready``, ``rd_req_ready``, ``rd_rel_ready``, ``tail_valid``, ``desc_valid``
                                and ``rd_rsp_valid`` are low. The status counters clear. The configuration
                                registers keep their values.
``rst_n`` rises                 Each bank writes all 64 tag entries of its four ways invalid (64 cycles, all banks
                                and ways in parallel), and the core domain fetches the configuration registers
                                from the configuration domain. The ready outputs stay low until both are done.
``cfg_rst_n`` low               The configuration registers return to their reset values, ``cfg_ack`` is low and
                                no access is accepted. The core domain keeps running with its copy.
``cfg_rst_n`` rises             The configuration domain sends the reset values to the core domain, which applies
                                them as in section 4. Accesses are then taken.
==============================  =============================================================================

A ``cfg_rst_n`` during the core domain's initialisation leaves it with the
values from before ``cfg_rst_n`` or the reset values until ``cfg_rst_n`` rises.
The reset values then apply as in section 4.

The minimum reset lengths are given below. A reset that is shorter has no
defined effect.

==============  ========================  ========================================================================
Reset           Minimum                   Reason
==============  ========================  ========================================================================
``rst_n``       4 cycles of ``clk``,      The reset pipeline is three registers deep, so every register must see it
                5 after power-up          for at least one cycle after the pipeline has filled. After power-up the
                                          first edge only loads the group clock gates' enables and reaches no
                                          register behind them.
``cfg_rst_n``   4 cycles of ``cfg_clk``   The core domain must see the configuration request fall and drop its
                                          acknowledge (about 3 cycles of ``clk``) before the configuration domain's
                                          acknowledge synchroniser leaves reset.
==============  ========================  ========================================================================

A port that is not ready stays not ready for a transfer offered in the first
cycle after a reset ends, and the transfer completes once initialisation is
done. Either reset may be asserted at any cycle of a configuration transfer.
While ``cfg_rst_n`` is low the master lowers ``cfg_req``, and an access that
the reset cut short is not acknowledged. The master may repeat it once the
reset has ended.

A read of ``ERR_CORR``, ``ERR_UNCORR``, ``REL_DROP`` or ``TRUNC`` clears the
counter in the cycle in which the core domain takes it (section 6.1). The
outcome of a reset asserted during such a read depends on whether the read has
been taken, as given below. The master cannot see that cycle, so after a reset
between the rise of ``cfg_req`` and the rise of ``cfg_ack`` it must allow for
either phase. The count since the reset holds only events after ``rst_n``
rose.

=============  =============================  ==============================================================
Reset          Phase of the read              Outcome
=============  =============================  ==============================================================
``cfg_rst_n``  not yet taken                  The read has no effect, and the counter keeps its count.
``cfg_rst_n``  taken, ``cfg_ack`` not risen   The read is not acknowledged. The counter has been cleared, so
                                              the count that the read took is lost.
``cfg_rst_n``  taken, ``cfg_ack`` risen       The read has returned its count, and the counter holds the
                                              events since the read was taken.
``rst_n``      not yet taken                  The core domain takes the read once it has initialised, and the
                                              read returns the count since the reset.
``rst_n``      taken, ``cfg_ack`` not risen   One of two outcomes, which depends on the phase of the two
                                              clocks: the read returns the count taken before the reset, or
                                              the core domain takes the read again once it has initialised,
                                              and the read returns the count since the reset.
``rst_n``      taken, ``cfg_ack`` risen       The read has returned the count taken before the reset.
both           any                            A read not yet acknowledged is cut short as by ``cfg_rst_n``.
                                              The counters clear as on ``rst_n``, so the next read returns
                                              the count since the reset.
=============  =============================  ==============================================================

6. Registers
============

The registers are 32 bits wide at byte addresses that are multiples of 4. A
read of an unlisted address returns 0, and a write to it or to a read-only
register is ignored. Bits outside the listed fields read as 0. A register of
type RW is read and written, RO is read-only, and RC is read-only and clears
when the core domain takes a read of it (section 6.1). The registers are
listed below.

=========  ================  ====  ============  =============================================================
Address    Name              Type  Reset         Fields
=========  ================  ====  ============  =============================================================
0x0000     ``CTRL``          RW    0x0000_0002   [1:0] ``HDR_LINES``: header lines stashed per packet, 0 to 2
                                                 (3 acts as 2)
0x0004     ``BASE``          RW    0x0000_0000   [14:0] line-address bits 31 to 17 of slot 0
0x0008     ``INJECT``        RW    0x0000_0000   [1:0] ``MODE``: 0 off, 1 flip data bit 0 of word 0, 2 flip
                                                 data bits 0 and 1 of word 0, 3 off. Applies to every stash
                                                 write while set, after SEC-DED encoding.
0x000C     ``STATUS``        RO    0x0000_0000   [0] ``READY``: the core domain has initialised
0x0010     ``ERR_CORR``      RC    0x0000_0000   [15:0] reads answered ``CORRECTED``, saturating
0x0014     ``ERR_UNCORR``    RC    0x0000_0000   [15:0] reads answered ``UNCORRECTED``, saturating
0x0018     ``REL_DROP``      RC    0x0000_0000   [15:0] releases dropped because their ID was not
                                                 held, saturating
0x001C     ``TRUNC``         RC    0x0000_0000   [15:0] truncated packets, saturating
0x0020     ``PKT_COUNT``     RO    0x0000_0000   [15:0] descriptors taken, wrapping
0x0024     ``ID``            RO    0x0000_0201   [15:8] ``MAJOR``: 2, [7:0] ``MINOR``: 1 (release 2.1 and later)
=========  ================  ====  ============  =============================================================

``CTRL``, ``BASE`` and ``INJECT`` are held in the configuration domain and
reset by ``cfg_rst_n``. The RO and RC registers are held in the core domain and
cleared by ``rst_n``. A read returns their value in the cycle in which the core
domain takes it.

``ID`` names the release of the block, so that software can tell one release
or metal revision from another. It is a constant of the configuration
domain, but a read of it crosses to the core domain and back like every
access. A read of ``ID`` therefore completes only while ``clk`` runs and
``rst_n`` is released: a read made while ``rst_n`` is low is acknowledged once
the core domain has initialised, with 0x0000_0201. A write to ``ID`` is
ignored, and a read of it clears no counter. Release 2.0 and earlier have no
``ID`` register and read 0 at 0x0024, like any unlisted address. Bits 31 to 16
read 0 in every release.

6.1 Status counters
-------------------

``ERR_CORR``, ``ERR_UNCORR``, ``REL_DROP`` and ``TRUNC`` count events of the
core domain. Each counter clears in the cycle in which the core domain takes a
read of it, and the read returns the count before that cycle's events. The
events of that cycle are counted after the clear, so the counter then holds
them. Every event is therefore returned by exactly one read, unless the counter
saturates or a reset cuts a read short (section 5). A read of one counter
leaves the other registers unchanged.

A counter stops at 65,535, and later events are lost until it is read. A read
of a saturated counter returns 65,535 and clears it like any other read.

Writes to the counters are ignored and clear nothing. ``PKT_COUNT`` is not
cleared by a read. It wraps from 65,535 to 0 and clears only on ``rst_n``.

A read taken while no packet, read or release is in flight returns every event
of the packets, reads and releases before it that no earlier read returned.
Software that sums the reads of a counter therefore gets every event, as long
as no read is cut short and the counter does not saturate between reads.

7. Scan test
============

7.1 Modes
---------

With ``test_mode`` low the design is in functional mode and every group is
clocked by ``clk``. With ``test_mode`` high, ``clk`` is the 800 ps test
reference and the stagger controller clocks the five scan groups: groups 0 to 3
are banks 0 to 3, and group 4 is the top with its configuration registers. The
reference edges are numbered from the first edge at which the controller samples
``test_mode`` high (edge 0), and five edges form a frame. Frame ``n`` covers edges
5n + 1 to 5n + 5.

7.2 Shift and capture
---------------------

The group clock pulses in each kind of frame are given below.

================  ===================================  ====================================
Frame             Group g pulses at edge               Group scan enable
================  ===================================  ====================================
shift             5n + g + 1                           high
capture           5n + 5 (all groups together)         low
================  ===================================  ====================================

The controller samples ``scan_en`` at edge 0 and at the last edge of every frame
(5n + 5), and at no other edge. The value sampled there sets the kind of the
next frame and the scan enable that the groups see for that whole frame: high
gives a shift frame, low a capture frame. The controller's registers take the
clock about one insertion delay (up to 595 ps) after the ``clk`` pin, so the
rule for ``scan_en`` is given against the pin, from the pin's edge that the
controller takes as edge 5n. The tester changes ``scan_en`` only between the
first edge of the frame before the one it selects (5n + 1) and 400 ps after
that frame's fourth edge (5n + 4), which is 800 to 3,600 ps after edge 5n, and
holds it over edge 5n + 5. A change in the first period after edge 5n can
still reach the controller's sample of that edge and select a frame too early.
The groups' scan enable changes at the frame's last edge, after that edge's
own pulses, and no group is clocked again for at least one reference period.

Each chain shifts one bit per shift frame. A shift frame clocks group 0 first
and group 4 last, 800 ps apart.
