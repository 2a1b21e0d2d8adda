Ameland-AGE design review
=========================

Before any design work the plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it (ordinary operation, limits
and errors, budgets), recomputed its figures and reported only faults that they could show with a
failing case. Rows DR1 to DR12 are that review's findings, and rows R2-1 to R2-5 come from a second
review of the plan. Every fix is in *Ameland-AGE plan* or *Ameland-AGE interface*.

The last column names the run or check that covers each case. The testbench is still being
written, so a run marked *planned* does not exist yet and is described instead of named.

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
     - planned: stall tx and lnd at different times, release them one cycle apart and check that
       all three streams return to one beat a cycle
   * - DR2
     - The landing ports have no spare cycles (four channels of 256 bits fill two ports of 512).
       Completion records written through them found no idle W cycle and cut the landed rate, and
       context-table reads every cycle left no cycle for configuration writes.
     - serious
     - Completion records leave on their own port (cq). Each channel's context entry is held in a
       register and read again only on a change of context or step.
     - planned: full-rate workload with steps completing inside the measuring window, and a run
       that writes context entries during full-rate landing and checks every landed address
   * - DR3
     - Configuration writes that take several tokens interleaved on the ring when two channels
       sent at once, and the top wrote an entry made of parts of both.
     - serious
     - Every token carries its source, configuration parts carry a part number, and the top keeps
       one assembly register per source.
     - planned: configuration packets on all four control lanes at once, checking every context
       entry
   * - DR4
     - A late credit return for a slot that had closed and opened again was added to the new step,
       and the channel forwarded more chunks than the next rank had granted.
     - serious
     - A credit return carries the low four bits of its step and applies only where they match the
       open slot's step. A ring credit in the cycle of an open is compared with the new step.
     - planned: late and early credit returns around a slot reuse, checking that forwarded chunks
       never exceed the credit granted
   * - DR5
     - Credits and configuration carried in-band on rx deadlocked two channels whose credits
       arrived behind each other's stalled data. A chunk for a slot at or above STEP_SLOTS, or for
       a closed slot, waited for credit for ever.
     - serious
     - Credits and configuration use a control lane per port that data never holds up. Decode
       drops and reports chunks for bad or closed slots and duplicates, and such chunks take no
       credit.
     - planned: every channel out of credit with credits crossing ports, and runs with bad-slot,
       closed-slot and duplicate chunks
   * - DR6
     - A reset in mid-traffic left the link partners out of step. A cut chunk's next beat was read
       as a header, an accepted AW paired with write data from after the reset, and stale write
       responses became landing-done pulses.
     - serious
     - Every beat carries a start bit and framing recovers on it. The transport and the landing
       NoC stop are reset with the engine, so nothing crosses a reset.
     - planned: reset in mid-traffic on every interface with the bench's link models reset
       alongside, an access in the first cycle after reset ends, and a misframed-beat run
   * - DR7
     - Cut-through let a new chunk overtake staged beats, because the queue was empty as soon as
       the last staged descriptor was taken.
     - minor
     - A path cuts through only when it has no descriptor, no chunk being read and no read in
       flight.
     - planned: drain a backlog while rx stays active and check the order on tx and lnd
   * - DR8
     - Changing the port map with writes outstanding lost or misordered landing-done pulses.
     - minor
     - A new map takes effect for a channel only when it has no write outstanding.
     - planned: remap a channel under traffic and check every landing-done pulse
   * - DR9
     - Four staging macros side by side could not all face the datapath, and two faced a
       neighbour's body inside the pin-side halo.
     - minor
     - Two columns of two stacked macros, the left column mirrored, with the datapath between them.
     - planned: the floorplan check in CI (macro orientation and halos)
   * - DR10
     - g01 and the east strip at 14 um carried the transport wires on about 90 % of their vertical
       tracks.
     - minor
     - Both are 18 um wide, which makes the outline 359 x 326 um.
     - planned: overflow and congestion of the top's first global route
   * - DR11
     - Early SRAM clocks left only about 7 ps of hold at the fast corner before the derate.
     - minor
     - A delay cell on each macro input is the fallback, at about 2 % of cell area.
     - planned: hold at the fast corner in sign-off, and the hold-buffer share check
   * - DR12
     - An IR split of 1.0 % partition and 1.5 % top left the top little margin with bumps on a
       40 um grid.
     - minor
     - The split is 0.8 % partition and 1.7 % top.
     - planned: static IR drop in sign-off at both levels
   * - R2-1
     - A forwarded chunk kept this rank's slot and forward flag in its header, so the next rank
       filed it under the wrong slot, and rings of three or more ranks failed.
     - serious
     - The slot open carries the next rank's slot and forward flag, and the forward unit rewrites
       the first beat's header with them.
     - planned: a ring of three or more ranks modelled by the bench, checking the headers on tx
   * - R2-2
     - A channel that held a copy of a context entry kept landing at the old address after a
       configuration write changed the entry.
     - serious
     - A write to an entry invalidates every held copy of it and every read of it in flight.
     - planned: rewrite a held entry during landing and check the addresses before and after
   * - R2-3
     - A truncated chunk shifted the pairing of later landing beats by one and left its slot open
       for ever.
     - serious
     - The channel completes a truncated chunk to its length with bad beats, clears its arrival
       bit and keeps it out of the landed and forwarded counts.
     - planned: truncated and poisoned chunks followed by a resend, checking pairing, strobes and
       slot close
   * - R2-4
     - A stalled completion port lost completion records, or filled the ring with completion
       tokens that the top could not take.
     - serious
     - The completion queue reserves 32 records for each channel, and a reservation returns to its
       channel when the record leaves on cq.
     - planned: hold cq_ready low while slots close on every channel, then release it
   * - R2-5
     - The ring carried too few credit tokens for a stream of 2-beat chunks, and one node could be
       starved of empty ring slots.
     - serious
     - Credits for the own channel are applied locally, waiting credits for one slot and step are
       merged, and a node injects at most one token in five cycles.
     - planned: 2-beat chunks at full rate with credits returned on other ports, measuring the rate
