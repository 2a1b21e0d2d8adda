Ameland-AGE design review
=========================

Before any design work the plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it (ordinary operation, limits
and errors, budgets), recomputed its figures and reported only faults that they could show with a
failing case. Rows DR1 to DR12 are that review's findings, and rows R2-1 to R2-5 come from a second
review of the plan. Rows L1 and L2 are later changes to the architecture, found while the design
was built and entered here in the same form. Rows L3 to L5 are faults of releases 1.1 and 1.2
found after their release, entered in the same form; their repair was not put to a review of its
own. Rows E1 to E5 come from the review of release 1.1's
change, credit tokens with two slots, by one reviewer who had no part in it. Rows D1 to D6 come
from the review of the derivative with 64 step slots (release 1.2), by one reviewer who had no
part in it and was given the requirements and the plan with its section on the derivative. Every fix is in *Ameland-AGE plan* or *Ameland-AGE
interface*.

The last column names what covers each case: a run of the testbench by its test and seed, as the
bench's run list gives them (``+test=stalls +seed=2`` is the stalls run, seed 2), or a layout run or
check. The layout cases are covered by the whole sign-off runs of both levels and by flat timing in
``make signoff`` run 2 of commit 6bbfc81 (record *Sign-off of every level from a clean checkout*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - The staging buffer's read port alternated between forward and landing when they waited for
       different beats. With tx stalled once and lnd stalled once at a later time, both paths got
       half the reads, the gap never closed, the buffer filled and rx, tx and landed settled at
       500 beats per 1,000 cycles.
     - serious
     - The reader with the older beat gets every read until it reaches the other, and one read
       then serves both. The other path loses the gap once.
     - stalls, seed 2
   * - DR2
     - The landing ports have no spare cycles (four channels of 256 bits fill two ports of 512).
       Completion records written through them found no idle W cycle and cut the landed rate, and
       context-table reads every cycle left no cycle for configuration writes.
     - serious
     - Completion records leave on their own port (cq). Each channel's context entry is held in a
       register and read again only on a change of context or step.
     - workload, seed 1; config, seed 3
   * - DR3
     - Configuration writes that take several tokens interleaved on the ring when two channels
       sent at once, and the top wrote an entry made of parts of both.
     - serious
     - Every token carries its source, configuration parts carry a part number, and the top keeps
       one assembly register per source.
     - multipart, seed 4
   * - DR4
     - A late credit return for a slot that had closed and opened again was added to the new step,
       and the channel forwarded more chunks than the next rank had granted.
     - serious
     - A credit return carries the low four bits of its step and applies only where they match the
       open slot's step. A ring credit in the cycle of an open is compared with the new step.
     - credit, seed 5
   * - DR5
     - Credits and configuration carried in-band on rx deadlocked two channels whose credits
       arrived behind each other's stalled data. A chunk for a slot at or above STEP_SLOTS, or for
       a closed slot, waited for credit for ever.
     - serious
     - Credits and configuration use a control lane per port that data never holds up. Decode
       drops and reports chunks for bad or closed slots and duplicates, and such chunks take no
       credit.
     - drops, seed 6
   * - DR6
     - A reset in mid-traffic left the link partners out of step. A cut chunk's next beat was read
       as a header, an accepted AW paired with write data from after the reset, and stale write
       responses became landing-done pulses.
     - serious
     - Every beat carries a start bit and framing recovers on it. The transport and the landing
       NoC stop are reset with the engine, so nothing crosses a reset.
     - reset, seed 7; framing, seed 8
   * - DR7
     - Cut-through let a new chunk overtake staged beats, because the queue was empty as soon as
       the last staged descriptor was taken.
     - minor
     - A path cuts through only when it has no descriptor, no chunk being read and no read in
       flight.
     - backlog, seed 9
   * - DR8
     - Changing the port map with writes outstanding lost or misordered landing-done pulses.
     - minor
     - A new map takes effect for a channel only when it has no write outstanding.
     - backlog, seed 9
   * - DR9
     - Four staging macros side by side could not all face the datapath, and two faced a
       neighbour's body inside the pin-side halo.
     - minor
     - Two columns of two stacked macros, the left column mirrored, with the datapath between them.
     - the floorplan check in CI (``make age_channel_check``) on the placed partition
   * - DR10
     - g01 and the east strip at 14 um carried the transport wires on about 90 % of their vertical
       tracks.
     - minor
     - Both are 18 um wide, as the top's outline in *Ameland-AGE plan* gives them.
     - the top's first global route (commit d16800b)
   * - DR11
     - Early SRAM clocks left only about 7 ps of hold at the fast corner before the derate.
     - minor
     - A delay cell on each macro input is the fallback, at about 2 % of cell area.
     - hold at FF in the sign-off of both levels (partition +12.3 ps, top +9.1 ps), with hold
       buffers at 3.65 % of the partition's cell area (``make age_channel_targets``), ``make
       signoff`` run 2
   * - DR12
     - An IR split of 1.0 % partition and 1.5 % top left the top little margin with bumps on a
       40 um grid.
     - minor
     - The split is 0.8 % partition and 1.7 % top.
     - sign-off ir at both levels (partition 0.75 % on VDD and 0.74 % on VSS, top 1.63 % and
       1.60 %), ``make signoff`` run 2
   * - R2-1
     - A forwarded chunk kept this rank's slot and forward flag in its header, so the next rank
       filed it under the wrong slot, and rings of three or more ranks failed.
     - serious
     - The slot open carries the next rank's slot and forward flag, and the forward unit rewrites
       the first beat's header with them.
     - ring, seed 10
   * - R2-2
     - A channel that held a copy of a context entry kept landing at the old address after a
       configuration write changed the entry.
     - serious
     - A write to an entry invalidates every held copy of it and every read of it in flight.
     - config, seed 3
   * - R2-3
     - A truncated chunk shifted the pairing of later landing beats by one and left its slot open
       for ever.
     - serious
     - The channel completes a truncated chunk to its length with bad beats, clears its arrival
       bit and keeps it out of the landed and forwarded counts.
     - framing, seed 8; ring, seed 10
   * - R2-4
     - A stalled completion port lost completion records, or filled the ring with completion
       tokens that the top could not take.
     - serious
     - The completion queue reserves 32 records for each channel, and a reservation returns to its
       channel when the record leaves on cq.
     - cq_hold, seed 11
   * - R2-5
     - The ring carried too few credit tokens for a stream of 2-beat chunks, and one node could be
       starved of empty ring slots.
     - serious
     - Credits for the own channel are applied locally, waiting credits for one slot and step are
       merged, and a node injects at most one token in five cycles.
     - crossing, seed 5
   * - L1
     - The south strip, planned 12 um wide, could not carry the landing, ring and scan wires of ch0
       and ch1 to the corner. The top's first global route overflowed by 6,939 tracks, 5,602 of
       them in that strip.
     - serious
     - The strip is 20.16 um wide, and the overflow fell to 2 tracks.
     - the top's first global route (commit d16800b)
   * - L2
     - The four partitions are copies of one hardened block, so a channel has no number of its own.
       It could not tell a credit token for itself from one for another channel, nor give its
       number as a token's source or a record's channel.
     - serious
     - After reset the top sends a numbering token round the ring, and each channel takes the
       payload as its number and passes it on one higher. A channel keeps ``rx_ctl_ready`` low and
       injects nothing until it has its number.
     - every run; crossing, seed 5 and drops, seed 6 for credits between channels, reset, seed 7
       for traffic in the first cycle after reset
   * - L3
     - A slave that waits for ``AWVALID`` before ``WREADY``, as AXI4 allows, with ``WREADY`` a cycle
       after each AW handshake. W entered a two-entry skid at the grant and its AW left five stages
       later, and a pair was picked only when both skids would have room, so the W skid stayed full
       until the first AW left: each channel landed 250 beats per 1,000 cycles at map 1100.
     - serious
     - The address takes one stage after the grant, and each port has AW and W queues of four and
       five places, taken at the pick and given back a cycle after the handshake.
     - drops, seed 6 with landing_order, seed 12 (both dependencies in turn, every channel at 1000)
   * - L4
     - Port map 1110, two-beat chunks of six steps in turn. Copy 0 of the context table served ch0
       and ch1 whatever the map, one read a cycle, and the lane has no slack for a lost read: ch0,
       alone on lnd0, landed 668 beats per 1,000 cycles, and the two channels on an always-ready
       lnd0 882 to 886 at map 1001 with lnd1 ready half the time.
     - serious
     - Copy k serves the channels on port k, so the channels of a copy share a port, whose arbiter
       spaces out their pairs.
     - backlog, seed 9 with landing_map, seed 13 (maps 1110, 0001 and 1001, then the other 13)
   * - L5
     - The shift constraints held ``scan_en`` at 1, and the timer passes no clock through a clock
       gate whose test enable is constant, so every register behind a gate had no setup or hold
       check in shift (4,862 unconstrained endpoints in the routed 64-slot partition).
     - serious
     - The constant goes on the scan flops' enable pins alone, and ``scan_en`` is timed in the shift
       window.
     - shift mode of every sign-off run and of flat timing, which stops on an unconstrained endpoint
   * - E1
     - A partly sent entry got a twin. Entry (ch1, slot 5, step 7, 250 credits) sends 31 and keeps
       219 in the cycle that a credit (ch1, 5, 7, 10) arrives. Release 1.0 keeps a sending entry
       out of merges, so a second entry with the same key opens, both ride the next token, and the
       receiver applies one and drops 10 credits.
     - serious
     - A token's second entry is for the same channel and another slot, and a credit that arrives
       while its entry is sent merges into the rest.
     - ring,merge, seed 10 (release 1.1 bench): credits swept over 24 offsets on lane 0 and 8 on
       each of lanes 1 to 3, so that every channel's merge table sends 31 in the cycle that a
       credit for the same slot arrives, once each, as ``make eco-probe`` shows; then five orders
       a lane that place the merged entry in each of the table's four entries; 4,012 credits
       returned against 4,012 applied; model mutant ``mutant_twin_entries``
   * - E2
     - The message model did not finish with two slots at release 1.0, so a message model with
       two-entry tokens would have been cut and the change would have reached RTL unchecked.
     - serious
     - The credit refill model checks two-entry tokens with two slot counters, the own lane, two
       ring lanes, the check and the open as free inputs. The message model stays at one slot and
       says so.
     - ``make model``: credit_refill, 315,673 states in 5 s; ``make model-mutants``:
       ``mutant_one_slot`` (both entries applied to one slot) and five more each fail
   * - E3
     - Adding the second count as an adder input of the refill's second stage would lengthen the
       partition's worst path (``own_slot_q`` to ``nonzero``), and patch cells can only go where the
       routed layout has room.
     - serious
     - The first stage registers, for each slot, which ring count it takes, and the second stage
       keeps ``counter - 1 + own + ring`` with a two-way choice.
     - the ECO layout at sign-off's extraction: that path keeps +91.8 ps (+90.6 ps before the
       patch); sign-off's setup slack of the changed partition (record *Release 1.1: credit
       tokens with two slots as an ECO*)
   * - E4
     - The patch might not fit. The routed partition is at 52.28 %, which leaves about 87 um2
       within a point of 52 %, and four more table entries and a second ring lane come to an
       estimated 106 to 140 um2.
     - serious
     - The table keeps four entries, the smallest size from 4 to 8. The synthesized patch is
       measured against the budget, and area is recovered in the ECO: released hold buffers that
       the paths no longer need are taken out, and cells with slack are sized down.
     - synthesized patch +88.1 um2; routed: +97.4 um2 of cells net, 480 hold buffers taken out
       (28.7 um2), utilization 52.92 % (record *Release 1.1: credit tokens with two slots as an
       ECO*)
   * - E5
     - An entry above 31 stays oldest for up to nine tokens and holds other destinations' entries
       for 45 cycles or more.
     - minor
     - A partly sent entry goes to the back of the order.
     - multipart,large_entry, seed 4 (release 1.1 bench): a credit of 1 behind one of 250 waits at
       most 22 cycles, against 11 alone and a bound of 26
   * - D1
     - The top's static drop is 1.63 % of its 1.7 % share, worst at the partitions' supply pins. If
       it grows with the partition's current, 18 % more current gives about 1.92 %, which with the
       partition's 0.75 % passes 2.5 % a rail, so no new split of the shares can help.
     - serious
     - The grid keeps release 1.0's structure. Its straps and the partition's current are planned
       before layout from the workload power of the 64-slot netlist, with release 1.0's drop scaled
       by it (clock gates on slot registers that change only at open and close, or wider M7 and M8
       straps over the partitions).
     - ``make s64-power``: 1.018 times the 32-slot partition's power, since the memories draw 87 %
       of it, so the grid and straps stay as they are (record *Release 1.2: synthesis and power
       before layout*); static drop of both levels on the first layouts and at sign-off (records
       *64-slot partition, floorplan to GDS* and *Top with the 64-slot partitions, floorplan to
       flat GDS*); release run of 220dd7a: 0.752 % in the partition and 1.641 % at the top
       (record *Release 1.2: sign-off of the 64-slot derivative*)
   * - D2
     - The gate "placed timing within 5 % of the period" lets a 64-slot credit check placed at
       -40 ps into layout, where release 1.0 lost about 45 ps from placement to route.
     - serious
     - The 64-slot check must keep at least the placed slack of the 32-slot check, measured the same
       way, or the RTL changes before routing.
     - ``make age_channel_s64_credit`` fails the layout under a floor of +101.1 ps, the 32-slot
       check's placed slack; the 64-slot check keeps +132.6 ps placed and +77.2 ps after the ECO
       stage (record *64-slot partition, floorplan to GDS*)
   * - D3
     - The completion queue keeps 32 reservations a channel, one per two slots at 64 slots. With
       ``cq_ready`` low while 40 slots of ch0 close, 8 closed slots wait, and with error records
       holding reservations up to 64 can wait. No run held ``cq_ready`` low with more than 32 slots
       closing.
     - serious
     - The specification states that all 64 closed slots and 32 error records of a channel can
       wait and none is lost. Closed slots wait in a 64-entry queue and leave oldest first, which
       releases 1.0 and 1.1, picking the lowest waiting slot, did not do.
     - cq_hold,cq_wait, seed 11 (release 1.2 bench): five rounds with ``cq_ready`` held, 64 closing
       slots with error records among them, same-cycle closes, the queue turned once round, and
       same-cycle pairs queued at every entry; it fails on release 1.1's picker and on planted
       faults of the queue
   * - D4
     - The outline was scaled by the synthesized area with macros (18 %). Routed cells were 1.355
       times the synthesized ones at release 1.0, so the plan's 124 x 119 um would be about 54 %
       full.
     - minor
     - The core is sized from the placed 64-slot netlist by release 1.0's rule.
     - the utilization check on the routed derivative: 52.12 % of a 127.224 x 121.230 um core
   * - D5
     - With 127 x 121 um partitions the L is about 426 x 398 um, and the unchanged retransmit buffer
       cannot face all four channels' transport ports where they were, so the derivative cannot
       take the 32-slot block's place.
     - minor
     - Chip integration places the derivative anew, and its integration notes give the new
       outline and transport port positions.
     - *Ameland-AGE integration notes*, section Derivative with 64 step slots
   * - D6
     - With a 6-bit slot field, a slot at or above ``STEP_SLOTS`` cannot occur at 64 slots: an
       uncoverable branch and an equivalent mutant.
     - minor
     - The range checks are left out by a generate condition at 64 slots, and the specification
       says so.
     - coverage of the derivative's partition, 100 % of lines and branches, and its mutants, 30 of
       30 and 19 of 20 (``make s64-bench``)
