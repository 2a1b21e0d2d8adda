Ameland-AGE interface
=====================

Ameland-AGE takes chunks from the RDMA transport of four ports, forwards each one to the next rank of
the ring on the same port and lands it in host memory over two AXI4 write ports. This document gives
every port and register of the top (``age_top``) and of the channel partition (``age_channel``), the
formats that cross them and the outcome wherever two requests meet on one address or resource. A
figure or rule that a testbench needs is stated here once.

All ports are synchronous to ``clk`` (1.0625 GHz). Valid/ready pairs follow the AXI rule: a transfer
takes place in a cycle in which both are high, and a valid, once high, stays high with its data stable
until the transfer.

Top ports
---------

``c`` is the channel (0 to 3) and ``p`` the landing port (0 or 1).

=========================  =====  ===========================================================
Port                       Dir    Function
=========================  =====  ===========================================================
clk                        in     Clock
rst_n                      in     Synchronous reset, active low
scan_en                    in     Scan shift enable, also the clock gates' test enable
scan_in[7:0]               in     Scan chain inputs
scan_out[7:0]              out    Scan chain outputs (tied low until the chains are stitched)
rx{c}_valid                in     Data beat valid
rx{c}_ready                out    Data beat accepted
rx{c}_data[255:0]          in     Data beat
rx{c}_hdr[31:0]            in     Beat header (see Beat header)
rx{c}_ctl_valid            in     Control-lane packet valid
rx{c}_ctl_ready            out    Control-lane packet accepted
rx{c}_ctl_data[63:0]       in     Control-lane packet (see Control lane)
tx{c}_valid                out    Forwarded beat valid
tx{c}_ready                in     Forwarded beat accepted
tx{c}_data[255:0]          out    Forwarded beat
tx{c}_hdr[31:0]            out    Forwarded beat header
lnd{p}_awvalid             out    AXI4 write address valid
lnd{p}_awready             in     AXI4 write address ready
lnd{p}_awaddr[47:0]        out    Byte address, 64-byte aligned
lnd{p}_awid[1:0]           out    Channel that issued the write
lnd{p}_awlen[7:0]          out    Always 0 (one beat)
lnd{p}_awsize[2:0]         out    Always 6 (64 bytes)
lnd{p}_awburst[1:0]        out    Always 1 (INCR)
lnd{p}_wvalid              out    Write data valid
lnd{p}_wready              in     Write data ready
lnd{p}_wdata[511:0]        out    Two landed beats, the even beat in bits 255:0
lnd{p}_wstrb[63:0]         out    Byte strobes, all ones except for bad beats (see Errors)
lnd{p}_wlast               out    Always 1
lnd{p}_bvalid              in     Write response valid
lnd{p}_bready              out    Write response ready, high whenever out of reset
lnd{p}_bid[1:0]            in     Channel of the response
lnd{p}_bresp[1:0]          in     Response; anything but OKAY (0) is an error
cq_valid                   out    Completion record valid
cq_ready                   in     Completion record accepted
cq_data[63:0]              out    Completion record (see Completion record)
=========================  =====  ===========================================================

Partition ports
---------------

The partition has the transport ports of one channel without the number, and these:

=========================  =====  ===========================================================
Port                       Dir    Function
=========================  =====  ===========================================================
clk, rst_n                 in     Clock and the partition's copy of the reset
scan_en, scan_in[7:0]      in     Scan
scan_out[7:0]              out    Scan
lnd_valid                  out    Landing beat valid
lnd_ready                  in     Landing beat accepted by the top
lnd_data[255:0]            out    Landing beat
lnd_tag[25:0]              out    Context (25:18), step (17:10), chunk (9:4), beat (3:0)
lnd_bad                    out    The beat is bad and is written with zero strobes
lnd_done                   in     One pulse for each landing write of this channel that completed
lnd_error                  in     With lnd_done: that write had an error response
sb_in[39:0]                in     Sideband ring, from the previous node
sb_out[39:0]               out    Sideband ring, to the next node
=========================  =====  ===========================================================

Every partition output comes from a register, and every input goes into a register through at
most the logic of its first stage (``sb_in`` straight into a flop). The top registers its side of ``lnd_*``, ``lnd_done``,
``lnd_error`` and the reset copy. The transport ports pass the top through buffers only.

Beat header
-----------

Every beat carries a 32-bit header. Bit 31 is the start bit, set on the first beat of a chunk only.

===========  ==========================================================================
Bits         First beat (start = 1)
===========  ==========================================================================
31           Start, 1
30:29        Length code: 0, 1, 2, 3 for 2, 4, 8, 16 beats
28:23        Step slot
22:17        Chunk index within the step
16           Forward flag
15:0         Reserved, ignored on rx, zero on tx
===========  ==========================================================================

===========  ==========================================================================
Bits         Other beats (start = 0)
===========  ==========================================================================
31           Start, 0
30           Poison: this beat is bad
29:0         Ignored on rx, zero on tx
===========  ==========================================================================

On tx the first beat's header is rewritten: the slot field becomes the slot's next slot and the
forward flag the slot's next forward flag, both given when the slot was opened. The length code and
chunk index are passed unchanged. The next rank numbers its own slots, and the last step of the
ring has the forward flag clear, so a forwarded chunk must carry the flag that the next rank expects.

Control lane
------------

Each port's control lane (``rx{c}_ctl_*``) carries 64-bit packets. Data never holds it up: its
ready depends only on the sideband ring, the slot table and the bitmap write port. Bits 63:60 give
the kind. A packet of any other kind is accepted and ignored. Bits that a packet's table does not
name are ignored.

Credit return, kind 1:

===========  ====================================================
Bits         Field
===========  ====================================================
57:56        Channel the credit is for
53:48        Step slot
43:40        Low four bits of the step
7:0          Count of credits (chunks)
===========  ====================================================

A credit for the channel that received it is applied there at once. A credit for another channel
waits in the channel's merge table and leaves as an entry of a credit token (see Credit tokens).

Slot open, kind 2, always for the channel that receives it:

===========  ====================================================
Bits         Field
===========  ====================================================
53:48        Step slot
47:40        Context (index into the context table)
39:32        Step number
29:24        Expected chunk count minus one (1 to 64 chunks)
23           Forward flag
22:15        Initial credit
14:9         Next rank's slot, written into forwarded headers
8            Next rank's forward flag, written into forwarded headers
===========  ====================================================

A slot open for a slot at or above ``STEP_SLOTS`` is ignored. Opening a slot clears its three
bitmap rows, its counts and its status, and replaces any earlier contents of the slot. Chunks of
the slot are accepted from the cycle after the open completes. Packets of one lane take effect in
their order, so a credit behind a slot open on the same lane applies to the new step.

Top configuration part, kind 3. A configuration write of the top is 87 bits,
``{op[2:0], index[7:0], data[63:0], 12'b0}``, sent as three parts of 29 bits, part 0 first:

===========  ====================================================
Bits         Field
===========  ====================================================
59:58        Part number, 0 to 2
28:0         Part k holds write bits 86-29k down to 58-29k
===========  ====================================================

Each part becomes one configuration token to the top. The top keeps one assembly register per
source node, so parts from different ports never mix. A part whose number is not the one expected
from that source discards the assembly, and a part 0 always starts a new one. Part 2 executes the
write. The operations are:

====  ====================================  =========================================
op    Write                                 data
====  ====================================  =========================================
1     Context table entry ``index``         the entry (see Context entry)
2     Landing port map                      bit c (3:0) is the landing port of channel c
else  ignored
====  ====================================  =========================================

Sideband ring
-------------

A token is 40 bits:

===========  ====================================================
Bits         Field
===========  ====================================================
39           Valid
38:36        Destination: channel 0 to 3, or 4 for the top
35:33        Source, coded alike
32:31        Kind: 0 numbering, 1 credit, 2 configuration, 3 completion
30:0         Payload
===========  ====================================================

======================  ==================  ========================================================
Kind                    Direction           Payload
======================  ==================  ========================================================
Credit                  channel to channel  two entries (see Credit tokens)
Configuration           channel to top      part number (30:29), part data (28:0)
Completion              channel to top      see Completion record
Completion reservation  top to channel      count of returned reservations (5:0)
Numbering               top to every        number of the next channel (1:0)
                        channel
======================  ==================  ========================================================

The ring runs top, ch0, ch1, ch2, ch3 and back to the top. Every node registers ``sb_in`` before
any decode and drives ``sb_out`` from a register, so a token takes two cycles a node and ten for the
round, and the wire between two nodes has almost a whole cycle. A node removes every token
addressed to it, and it can always sink one. A node injects only into an empty slot, and at most
one token in any five consecutive cycles. The other four nodes then fill at most four of any five
slots that reach a node, so every node sees an empty slot at least once in five cycles whatever the
others do.

The injection rule bounds the rate of credits that cross ports. A credit returned on the lane of
its own channel never uses the ring. A credit returned on another port's lane rides a token, and a
token carries the credits of up to two slots that were merged while it waited. Every node injects
at most one token in five cycles, and its channel's completion records take one of them per step.
When every credit crosses ports, a channel forwards at most (L m / 5) / (1 + m / n) beats a cycle,
where L is the chunk length in beats, m the credits per token and n the chunks in a step. One beat
a cycle needs m of 2.8 with two-beat chunks and 1.3 with four-beat chunks, and with eight beats or
more one credit a token is enough. In the bench run crossing (two-beat chunks, five steps open on
each channel with an initial credit of 12, steps of 16 to 32 chunks) the tokens of release 1.0,
with one slot each, carried about two credits, and the channels forwarded 721 to 768 beats per
1,000 cycles. A token that pairs two slots carries more, and the crossing run must forward one beat
a cycle on every channel. Release 1.1's tokens carry about 2.7 credits, and the run forwards 948
beats per 1,000 cycles at releases 1.1 and 1.2, where the next rank merges the due credits of one
slot and step into one control packet while its lane is busy. That target is still open
(*Ameland-AGE plan*, section Rate with crossing credits). To avoid the ring, return a channel's
credits on its own port's control lane.

The initial credit also bounds the rate. A slot can have at most W chunks between the head-of-line
check and the return of their credits, so with S steps open, chunks of L beats and a credit round
trip of T cycles (from the forwarded chunk until its credit is usable at the check again), a
channel forwards at most::

   R <= S W L / T  beats a cycle,   with  S W L <= 128

because the next rank's staging buffer of 128 beats must hold every chunk that the credits allow.
In the crossing runs of record *Crossing run: injection share and initial credit*, T is 58.5
cycles: 32.7 for the next rank's return (8 to 30 cycles in the bench) and the control lane's queue,
and 25.8 inside the engine. The bound assumes that the chunks
spread evenly over the open steps. A step stalls when more than W of its chunks leave within one
round trip, so the measured rate stays well below the bound (2.05 beats a cycle for the crossing
run's S = 5, W = 12, L = 2). That record gives the rates that other settings of S, W and L reached
in the bench. No setting within the buffer
reached one beat a cycle with every credit crossing ports, so return credits on the channel's own
lane where the rate matters.

The top removes a token with a destination above 4.

The four partitions are copies of one hardened block, so a channel learns its number from the
ring. Seven cycles after its reset the top sends one numbering token with payload 0. Each channel
takes the payload as its number, passes the token on with the payload one higher, and the top
removes it when it returns. A channel keeps ``rx_ctl_ready`` low and injects nothing until it has
its number, about fourteen cycles after ``rst_n`` rises at the top.

Credit tokens
-------------

Release 1.0 carries one entry in a token, with its slot (21:16), the low four bits of its step
(11:8) and an 8-bit count (7:0). Release 1.1 carries up to two entries, for two slots of one
destination channel, each with a count of 1 to 31. Only the channel partition changes. The top
passes credit tokens without reading their payload, and the ring, the top and every port and pin
keep their release 1.0 form.

Payload of a credit token (kind 1):

===========  ====================================================
Bits         Field
===========  ====================================================
30           Second entry valid
29:24        Second entry: slot
23:20        Second entry: low four bits of the step
19:15        Second entry: count, 1 to 31
14:9         First entry: slot
8:5          First entry: low four bits of the step
4:0          First entry: count, 1 to 31
===========  ====================================================

The receiver ignores bits 29:15 while bit 30 is clear. The two entries of a token are never for
one slot.

The sending channel keeps its waiting credits in a merge table of 4 to 8 entries
(``TABLE_ENTRIES``, chosen in *Ameland-AGE plan*, section Rate with crossing credits), one entry for
each destination channel, slot and step, in the order in which the entries were opened. A token
takes the oldest entry and, where there is one, the oldest other entry for the same destination
channel and another slot. An entry above 31 sends 31, keeps the rest and goes to the back of the
order, so that it cannot hold up the entries of other channels. The table never holds two entries
for one channel, slot and step. The injection rule of Sideband ring is unchanged.

The destination channel applies both entries in the cycle after it takes the token. Each entry is
matched alone against its own slot and dropped where the slot is not open or the low four bits of
its step differ. Requests that meet gives the outcome where entries meet an own credit, an open or
a check.

Step slots and credit
---------------------

A channel has ``STEP_SLOTS`` slots (32; the parameter accepts 32 to 64). A slot holds its context,
step number, expected count, forward flag, next slot, next forward flag, an 8-bit credit counter,
its status and two flags, all landed and all forwarded.

Every chunk of a slot whose forward flag is set takes one credit at its first beat. With the
counter at zero the chunk waits at the head of the pipeline, and rx stalls behind it. A credit
return applies only to an open slot whose step has the same low four bits; otherwise it is dropped.
The counter saturates at 255. A credit from the own lane and the two entries of a ring token can
arrive in one cycle, for up to three slots, and all are added. A credit check and a refill of the
same slot in one cycle give ``counter - 1 + refill``; the refill is seen by the check in the next
cycle. A ring entry that arrives in the cycle of a slot open is compared with the new step and,
where it matches, added to the initial credit.

Each landed or forwarded chunk sets its bit in the slot's landed or forwarded bitmap row, and the
row is compared with the expected chunks (bits at or above the expected count are ignored). A slot
closes when its landed row covers the expected chunks and, for a forwarding slot, its forwarded row
does too. It then posts a completion record. Chunks that arrive after that, and
before the slot is opened again, are dropped as closed-slot errors.

Chunks that are dropped at decode (a header that does not fit, a closed slot, a duplicate) take
no credit and never wait: their beats are accepted at full rate and discarded.

rx is also held while the staging buffer or a descriptor queue of a path that must stage is full.
A queue can hold a one-beat descriptor (the tail of a chunk whose path filled in its middle), so
the queue's own full flag, not the buffer's, protects it.

A slot open takes effect within 32 cycles of its handshake on ``rx_ctl``, and a top configuration
write within 100 cycles of the handshake of its part 2. Once a port-map write has taken effect,
each channel that it moves changes port within the response latency (see Landing) plus 16 cycles.

Landing
-------

A channel lands the beats of each chunk in order on ``lnd_*``, tagged with the slot's context and
step and the chunk and beat numbers. The top pairs beats 2k and 2k+1 of one chunk into one
64-byte write at

    ``base + (step << step_shift) + (chunk << 9) + ((beat >> 1) << 6)``

from the channel's context entry, modulo 2^48, with the low six bits forced to zero. Use a
step_shift of 15 or more, the 32 KB that 64 chunks of 512 bytes take, or steps overlap. Each write is a single-beat INCR burst, with the
channel in AWID, so one port can serve its two channels on alternate cycles. The write response
returns as one ``lnd_done`` pulse to the channel in BID. A chunk is landed when all its writes have
completed.

The engine raises ``AWVALID`` and ``WVALID`` without waiting for ``AWREADY`` or ``WREADY``. AW and W
leave through queues of their own in the order of the writes, and a write's W enters its queue a
cycle before its AW. While the slave takes every W as it comes, each W is therefore offered at least
one cycle before its AW. A slave that holds W back can see the AW of a later write before its W.
The slave may wait for ``AWVALID`` before it asserts ``WREADY``, or for ``WVALID`` before
``AWREADY``, and still take one write a cycle on each port, as long as it takes each W no later
than the cycle after its AW handshake, and each AW no later than the cycle after its W handshake.
A slave that waits longer takes fewer than one write a cycle.

The response latency of a write is counted from its AW handshake to ``BVALID`` (``BVALID`` in cycle
t + n for an AW handshake in cycle t). Landing keeps one beat a cycle on every channel, with each
port taking one write a cycle, up to the response latency below. A channel keeps at most 32 chunks
between the landing of their first beat and the response of their last write, which gives 31 L - 10
cycles for chunks of L beats, and each channel at most 128 writes without their response, which
gives 250 cycles.

=============  =========================  ===============================
Chunk (beats)  Response latency (cycles)  Limit
=============  =========================  ===============================
2              52                         32 chunks in flight
4              114                        32 chunks in flight
8              238                        32 chunks in flight
16             250                        128 writes without a response
=============  =========================  ===============================

With a longer response latency the channel lands fewer beats a cycle, and rx is held once its
staging buffer is full.

Context entry, 64 bits:

===========  ====================================================
Bits         Field
===========  ====================================================
62:58        step_shift, log2 of the step stride in bytes
47:6         base address, 64-byte aligned
other        reserved, stored and ignored
===========  ====================================================

The table (256 entries) has two copies. Copy k serves the channels that land through port k (lnd0
uses copy 0, lnd1 copy 1), so the channels that share a copy share a port, and a channel moves to
the other copy when it changes port. A configuration write goes to both, and waits until neither
copy has a read to serve, for at most eight cycles. The top holds each channel's current entry in
a register and reads the table again when the tag's context or step changes. A write to an entry
invalidates every channel's held copy of that entry, and a read of it that is in flight, so that
the next beat of such a channel reads the table again. The table is not reset: write an entry
before a slot that uses it is opened.

The port map (reset value ``4'b1100``: ch0 and ch1 on port 0, ch2 and ch3 on port 1) takes effect
for a channel only when it has no write outstanding (no beat in its pair buffer, no write without
its response).

Completion record
-----------------

Records leave on ``cq_*`` in the order in which they reach the top, at most three in any four
cycles. A channel sends its error records ahead of its pending completions, and its pending
completions oldest first.

===========  ====================================================
Bits         Field
===========  ====================================================
63:62        Type: 1 slot closed, 2 error
61:60        Channel
59           An earlier error record of this channel was lost
58           Closed: a write of the slot had an error response
58:56        Error: error code
53:48        Slot
47:40        Closed: context
39:32        Closed: step
37:32        Error: chunk index (where the code has one)
21:16        Closed: expected chunk count minus one
other        zero
===========  ====================================================

The completion token's payload is ``{type (30: 0 closed, 1 error), lost (29), status or code
(28 or 28:26), context (27:20), step (19:12), slot (11:6), count minus one or chunk (5:0)}``;
an error token carries no context or step.

The completion queue holds 128 records, 32 reserved for each channel. A channel sends a completion
token only while it holds a free reservation, and keeps the closed slot pending until then. The top
returns the reservation by a completion-reservation token when the record leaves on ``cq``, merging
the counts of each channel and serving the lowest channel first. Error records wait in the channel
for a reservation, up to 32. An error record that finds that queue full is dropped, and the channel sets the lost bit in its next
record.

A closed slot that waits cannot be opened again. An open of it waits at the head of the control
lane until the slot's record is sent, and every later packet of that lane, credits for the own
channel included, waits behind it. Open a slot again only after its record has left on ``cq``.

A channel sends its records to the top one at a time, and the top keeps their order. Without a
stall, a record is ready to be sent in the cycles below after its port event. A start beat that
waits in front of decode adds its wait, and a closed slot is ready after the later of its two
events.

==============================  ==================================================  ===============
Record                          Port event                                          Cycles
==============================  ==================================================  ===============
Error, code 1, 2 or 3           rx handshake of the chunk's start beat              4
Error, code 4                   rx handshake of the stray beat, or of the last      4
                                beat of a poisoned chunk
Error, code 4, truncated chunk  rx handshake of the start beat that cuts it         3 plus one for
                                                                                    each missing
                                                                                    beat
Closed slot                     BVALID handshake of the slot's last write response  10
Closed slot                     tx handshake of the slot's last forwarded beat      7
==============================  ==================================================  ===============

The slot closes three cycles before its record is ready. At each send a waiting error record goes
first, so an error record that is ready no later than a closed record of its channel leaves ahead of
it. A closed record that is ready earlier leaves first if the channel's ring node takes it in its
ready cycle. It can instead wait for the ring (see Ring injection) or for a reservation, and an
error record that becomes ready meanwhile goes ahead of it, so between a closed record and an error
record that is ready after it the order is free. Closed slots of one channel that close in
different cycles leave in the order in which they close while no other closed record of the
channel waits to be sent (section Completion records at 64 slots gives the case in which one
waits).

Errors
------

====  ==============================  ===========================================================
Code  Case                            Outcome
====  ==============================  ===========================================================
1     Header does not fit             Slot at or above STEP_SLOTS, chunk index not below the
                                      expected count, or forward flag unlike the slot's. The chunk
                                      is dropped.
2     Closed slot                     Slot not open, or closed and not yet opened again. Dropped.
3     Duplicate                       Arrival bit already set. Dropped.
4     Misframed or bad chunk          See below. A stray beat gives one record of its own, with
                                      slot and chunk zero.
5     Write error response            The chunk counts as landed and the slot closes with the
                                      error status bit; no error record.
====  ==============================  ===========================================================

Where several codes apply, the first of these is reported: slot at or above STEP_SLOTS (1),
closed slot (2), chunk index or forward flag (1), duplicate (3). A chunk that decode drops gives its
drop record only, also when it is poisoned or truncated. A start beat is decoded when it leaves the
receive register, so a chunk taken behind a stalled one is judged against its slot as it is then.

Framing follows the start bit. A beat without the start bit when no chunk is in progress is
dropped with error code 4. A start beat that arrives before the chunk in progress has all its
beats truncates that chunk: the channel completes it to its declared length with bad beats,
holding rx meanwhile, and then takes the start beat as a new chunk. A beat with the poison bit
makes its chunk bad too. From the fault on, every beat of a bad chunk is forwarded with the poison
bit and landed with zero strobes, and the data of filler beats is undefined. A bad chunk's arrival bit is cleared, it counts neither as landed
nor as forwarded, and error code 4 is reported, so the chunk can be sent again.

Reset
-----

``rst_n`` is synchronous and already timed to ``clk`` at the top port. The top passes it through a
two-stage pipeline, and each partition registers its copy once more. While the logic behind a port
is in reset, its ready and valid outputs are low. The transport and the landing NoC stop are reset
together with the engine, as AXI's ARESETn resets both ends, so no beat, address or response
crosses a reset. This needs ``rst_n`` low for at least four cycles. The reset passes three
registers before it reaches the partitions' outputs, which go low only in the fifth cycle of a
reset, and with a shorter reset the transport can take a beat of the old traffic after its own
reset has ended. After a reset every slot is closed, all credits and reservations are at their
reset values (0 credits, 32 reservations a channel), the port map is ``4'b1100`` and the
completion queue is empty. A forwarding slot needs an initial credit of at least one, because a
credit that arrives before its slot is opened is dropped.

There is one clock and one reset, so no part of the engine is reset alone.

Requests that meet
------------------

The tables below give the outcome wherever two requests can meet on one slot, row, entry or port.
Where a row says that the order is free, your testbench must accept either order.

Credit counter of one slot, requests in one cycle:

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
Check, counter above zero, no refill               The counter drops by one and the chunk goes on.
Check, counter at zero, refill of r                The chunk waits. The counter becomes r, and the
                                                   check passes in the next cycle.
Check, counter above zero, refill of r             The counter becomes counter - 1 + r.
Credit from the own lane and a ring entry          Both are added.
Refill whose step low bits differ from the slot's  The refill is dropped. A check in the same cycle
                                                   is not affected.
=================================================  ==================================================

The counter saturates at 255.

Entries of one credit token at the destination, in the cycle in which the token is taken (cycle t):

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
Own credit and both entries                        All three are applied in cycle t+1. An own credit
                                                   and an entry for one slot are both added.
Open of the first entry's slot                     The first entry is compared with the new step and
                                                   added to the initial credit where the low four bits
                                                   match. The second entry applies to its own slot.
Open of the second entry's slot                    Likewise, with the entries exchanged.
Check of either entry's slot in cycle t or t+1     The check does not see the entry. A check from
                                                   cycle t+2 on does.
Take of either entry's slot in cycle t             The counter becomes counter - 1 + own + entry,
                                                   where own is an own credit for the slot in
                                                   cycle t.
=================================================  ==================================================

Merge table of the sending channel, requests in one cycle:

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
Credit for a waiting entry (same channel, slot     The counts merge. The control lane stalls while the
and step)                                          merge would pass 255.
Credit for an entry of 31 or less that is sent     The entry leaves whole, and the credit opens a new
                                                   entry at the back of the order.
Credit for an entry above 31 that is sent          31 leave. The credit merges into the rest, which
                                                   goes to the back of the order.
Both entries of a token keep a rest                Both rests go to the back. The order between them
                                                   is free.
Oldest entry and another entry for its channel     They never share a token. The token takes the
and slot (another step)                            oldest entry of that channel for another slot, if
                                                   there is one.
Credit that needs a new entry, table full          The control lane stalls until a token frees an
                                                   entry.
=================================================  ==================================================

The tokens travel between the partitions inside the top, so a testbench of the top sees these cases
only through their sums. For every slot and step, the chunks that a forwarding slot sends on tx must
equal its initial credit plus the credits returned for that step on any lane, up to the expected
count, however the merge table paired and split them. A credit that is lost or applied twice
therefore shows as a chunk that waits for good or a chunk too many. A same-cycle case is reached by
moving the credit returns against the open or the chunks one cycle at a time. A testbench of the
partition drives ``sb_in`` and sees each token's payload on ``sb_out``.

Slot open against credits and chunks of the same slot:

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
Ring entry in the cycle of the open                Compared with the new step. Where the low four bits
                                                   match it is added to the initial credit, otherwise
                                                   it is dropped.
Credit that arrives before the open                Dropped, because the slot is not open or its step
                                                   differs.
Late credit of the previous step, after the open   Dropped where the low four bits of the two steps
                                                   differ. Where they match (steps 16 apart) it is
                                                   added to the new step's credit.
Chunk decoded before the open completes            Not accepted under the new open. Where the slot was
                                                   closed the chunk is dropped with code 2.
Open of a slot that is open                        The new open replaces the slot's contents.
                                                   Chunks and responses of the old step still in the
                                                   channel may then count toward the new step, so
                                                   open a slot again only after its record.
Take of a chunk of the old step in the cycle of    It counts against the old step. A take in the next
an open of its slot that is open                   cycle counts against the new step, so the initial
                                                   credit of a forwarding slot must be at least one.
Open while the ring, the slot table or the bitmap  The control lane stalls until the open can
write port is busy                                 complete.
=================================================  ==================================================

Staging buffer. A channel sends a beat straight to tx or to lnd only when that path has no
descriptor waiting, no chunk being read, no read in flight and a free output. Otherwise the beat is
written into the 128-beat staging buffer, and the chunk's descriptor is queued for each path that
did not take it. tx and lnd therefore each carry chunks in the order in which their first beats were
accepted on rx. The buffer's single read port is shared as follows:

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
Both paths wait for the same beat                  One read serves both.
The paths wait for different beats                 The path with the older beat gets every read until
                                                   it reaches the other, and one read then serves
                                                   both.
A path with staged beats and a new beat on rx      The new beat is staged behind them.
Buffer full                                        rx is held until the slower path frees an entry.
=================================================  ==================================================

Bitmap rows of one slot:

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
Slot open and a chunk of the slot                  The open clears the three rows. Chunks are accepted
                                                   from the cycle after the open completes.
A chunk whose arrival bit is set                   Dropped with code 3.
A bad chunk ends, and a copy of it arrives later   The bad chunk's arrival bit is cleared, so the copy
                                                   is accepted.
=================================================  ==================================================

Context table. Configuration writes execute one at a time, in the order in which their part 2
reaches the top.

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
Write to an entry that a channel holds             The held copy is invalidated. The channel's next
                                                   beat reads the entry again and lands with the new
                                                   contents.
Write to an entry while a read of it is in flight  The read's result is discarded and the entry is
                                                   read again.
Two writes to one entry                            The later write stays.
Write to an entry that no channel holds            Landing is not affected.
Lookup of an entry that was never written          The address is undefined, because the table is not
                                                   reset.
=================================================  ==================================================

Port map. Each channel applies the map on its own.

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
Map write, channel with no write outstanding       The channel's next write goes to its new port.
Map write, channel with writes outstanding         The channel keeps its old port, and the responses
                                                   of its writes return there. It changes port when
                                                   its pair buffer is empty and every write has its
                                                   response.
A second map write before a channel changes port   The channel takes the map that is current when it
                                                   changes, so the later write replaces the earlier.
Map change pending under continuous landing        The top stops taking the channel's beats
                                                   (lnd_ready low) after the last complete pair, so
                                                   the channel drains within the response latency
                                                   and then changes port.
=================================================  ==================================================

Ring injection. A channel injects three kinds of token of its own, its completion and error records,
credits for other channels and configuration parts, one at a time under the injection rule in
Sideband ring.

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
Tokens of two or three kinds wait in one cycle     They are sent round robin in the order record,
                                                   credit, configuration part, starting with the kind
                                                   after the one sent last.
First token after a reset                          The round robin starts at the record. A record that
                                                   waits in the same cycle as a credit or a
                                                   configuration part goes first.
=================================================  ==================================================

Reset during a transfer. The transport and the landing NoC stop are reset with the engine, so every
transfer in progress ends with the reset.

=================================================  ==================================================
In progress when reset is asserted                 Outcome
=================================================  ==================================================
Chunk partly received on rx                        Its beats are lost. rx_ready and rx_ctl_ready stay
                                                   low in reset, so nothing offered is accepted.
Beat on tx not yet accepted                        tx_valid goes low and the beat is lost.
AW or W issued, response outstanding               Lost. No response for it returns after the reset.
Beats between a partition and the top, landing-    Cleared.
done pulses, ring tokens, configuration
assemblies, waiting credits
Completion records in the queue                    Cleared. cq_valid goes low.
Context table                                      Keeps its contents.
Slots, credits, reservations, port map             Reset values, as given in Reset.
Access in the first cycle after rst_n rises        The ready of the port stays low until the logic
                                                   behind it has left reset through the reset
                                                   pipeline. The transfer waits and is then accepted.
=================================================  ==================================================

Derivative with 64 step slots
-----------------------------

Release 1.2 builds the channel with ``STEP_SLOTS`` = 64, the default of ``age_channel`` in its
sources, and the top instantiates it without an override. Ports, formats and every other rule are
release 1.1's. Only the slot field and the waiting and order of completion records differ, as
described below.

Slot field
~~~~~~~~~~

The 6-bit slot field of the beat header, the credit return, the slot open and the credit token
names slots 0 to 63, so at 64 slots every value names a slot of the channel. No chunk is then
dropped with code 1 for its slot, no slot open is ignored for its slot, and every credit is matched
against the slot that it names. The checks of a slot against ``STEP_SLOTS`` at decode, at the slot
open and on the three refill lanes are left out by a generate condition where ``STEP_SLOTS`` is 64.
They stay in at 32 to 63. Code 1 still reports a chunk index not below the expected count and a
forward flag unlike the slot's.

Completion records at 64 slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The completion queue keeps 128 records and 32 reservations for each channel, as at 32 slots, so at
most 32 records of one channel can be in the queue and not yet taken on ``cq``. A record that finds
no reservation waits in its channel:

===============  ================================  ============================================
Record           Where it waits                    When that is full
===============  ================================  ============================================
Closed slot      the channel's queue of closed     cannot be full: all 64 slots can wait, and
                 slots, 64 entries                 none is lost
Error            the channel's error queue of 32   the error is dropped, and the channel's next
                                                   record carries the lost bit
===============  ================================  ============================================

At most 32 records of a channel are then in the queue, while up to 32 of its error records and all
64 of its slots wait in the channel. With each reservation that returns, the channel sends one
record, in this order:

- A waiting error record goes ahead of every closed slot, and error records leave in the order of
  their errors.
- Closed slots leave oldest first, in the order in which they closed. The channel takes the
  oldest waiting slot as soon as it holds none, and keeps it until its record is sent.

A slot closes when the last of its chunks has landed and, for a forwarding slot, been forwarded.
Landing and forwarding each complete at most one slot a cycle, so at most two slots close in one
cycle, one on its last landing and the other on its last forward. Where two slots close in the
same cycle, the lower slot goes first.

Releases 1.0 and 1.1 send waiting closed slots by slot number: the channel picks the lowest slot
that waits at that moment and keeps it until its record is sent. That is oldest first only where
slots closed in the order of their slot numbers. Their rule of section Completion record, pending
completions oldest first, therefore holds at those releases only while no closed slot waits to be
sent.

For example, with ``cq_ready`` held low after a reset, 40 slots of ch0 close in the order 39, 38,
and so on down to 0, and then 33 chunks of ch0 are dropped. The first 32 closed records (slots 39
to 8) take ch0's reservations and enter the queue, and slots 7 to 0 wait. The first 32 errors wait
in the error queue, and the 33rd is dropped. When ``cq_ready`` rises, ch0 sends the 32 error records
in order, the first with the lost bit, and then slots 7 to 0 in that order. No closed slot is lost.
Release 1.1's rule would send slot 7, which it picks as it closes, and then slots 0 to 6.
