Carronade-TA design review
==========================

Before design work started, the plan of Carronade-TA was read by reviewers who
had only the customer's requirements and the plan. They worked concrete cases
through it step by step, recomputed its area, pin, timing, clock and power
budgets, and reported only faults that they could show with a failing case.
The plan was then fixed, and it is now the Carronade-TA specification. Rows R1
to R17 come from that reading. Rows S1 to S5 come from a second reading of the
fixed plan. Rows V1 to V10 come from a reading of the records, reports and
layout picture of run r13, the first whole sign-off run; no flow was run for
that reading. Rows F1 to F3 are faults of the RTL and constraints found after
run r25, each shown by a failing case. Rows F4 and F5 are faults of the
floorplan and of the write buffers' clock gating, shown by run r26 and probe
p39.

The last column names the testbench run (workload, latency, random, writes,
sends, intake, credits, reset, regions) or the flow run that covers the
finding. A later change to the architecture is reviewed in the same way and
added here.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Partial writes were read back through the thread multiplexers. With
       seven threads sending two-source SIMD8 instructions with word
       destinations (dword enables 0x0F), each writeback stalled one decode.
       The rate fell to 2 beats in 3 clocks (67%) and the second beat left in
       cycle 8, although no read met a write on one macro.
     - high
     - The merge is done in the macro's own access logic from its rd_out. A
       partial write holds only its own macro, for two clocks, and never a
       thread multiplexer.
     - workload, with partial writebacks to threads not being read
   * - R2
     - The write scheduler claimed macros only. The write half of a partial
       write and a full writeback to another macro both drove the writeback
       bus in one clock, and one register was corrupted.
     - high
     - Each write bus is claimed like a macro and carries one write per clock.
       The write half of a partial write reserves its bus.
     - writes
   * - R3
     - A send was granted while all four send slots of its thread were busy.
       Its response range was not tracked, so a later reader got stale data,
       and mr_tag could not name the send.
     - high
     - A send with response needs a free send slot of its thread. The slot
       number goes out on op_inst and comes back on mr_tag. A send without
       response takes no slot.
     - sends
   * - R4
     - in_ready, mr_ready and op_valid were reset at the same edge as the
       logic behind them, so a transfer completed at that edge and was lost.
     - high
     - ``reset_sync`` gives a port reset that is asserted one clock before the
       core reset and released one clock after it.
     - reset
   * - R5
     - Writebacks and returns of instructions granted before a reset arrived
       after it. They freed slots that the reset had already cleared and could
       overflow the writeback buffer.
     - high
     - rst_n is the execution unit's reset, so the dispatcher, the pipe and the
       message unit drop their outstanding traffic with the block. The minimum
       reset length is 16 clocks.
     - reset
   * - R6
     - One valid/ready link fed the per-thread queues, so the third
       instruction of a waiting thread blocked the link for every thread. With
       a 200-clock wait the rate fell to 7%, and the link deadlocked when the
       waiting thread depended on a thread queued behind it.
     - high
     - Intake credits per thread on in_credit, two per thread. in_ready is low
       only in reset and while a configuration packet waits.
     - intake
   * - R7
     - The grant made in the last decode cycle overwrote the issue register
       when that decode stalled on a write claim, and a source was lost.
     - medium
     - Write claims are decided one clock ahead and registered, and no grant
       is made in a decode cycle that stalls.
     - writes
   * - R8
     - A packet that disabled a thread took effect while earlier instructions
       of that thread were queued. They were frozen and ran later with the
       wrong enables.
     - medium
     - The packet waits in the link register until every earlier instruction
       of its thread has been granted. Instructions that arrive for a disabled
       thread are discarded and their credit returned.
     - intake
   * - R9
     - The receiver depth and pipe latency that the full rate needs were not
       stated. With 4 operand credits the rate is 50%, and eight writeback
       slots limit the rate once the pipe takes more than about 9 clocks.
     - medium
     - The operand link starts with 12 credits, of which 8 are needed. The
       full rate is stated for writebacks within 8 clocks of the last beat.
     - credits, workload
   * - R10
     - At GATHER_BYTES = 16 the pipeline sends the second source in cycle 8.
     - medium
     - Only 32 is built (row F1).
     - synthesis count, latency
   * - R11
     - A 64-byte source (SIMD16 dword, SIMD8 qword) had no beat sequence, and
       op_source could not tell its beats apart.
     - medium
     - Two beats from two windows, marked by op_half. The latency limit counts
       beats.
     - regions
   * - R12
     - The scoreboard compare was undercounted. Comparing 7 heads with 4
       ranges each against 12 entries every clock costs about 13,000 cells,
       and the control strip would be too dense for the one-cycle grant.
     - medium
     - Hazard bits are kept per queue entry, set at enqueue and at each new
       scoreboard entry. Only the destination issued in the clock before is
       compared directly. The control strip is 26 um wide.
     - synthesis count, placement run
   * - R13
     - Region densities rose above 30% once the halos were taken out, and the
       room for hold buffers was where they are least needed.
     - medium
     - The writeback buffer and scheduler moved into the gap of column C, hold
       room is at the access logic of column C, densities are set per region,
       and hold buffers are counted apart from the cell estimate.
     - placement run
   * - R14
     - The M9 strap pitch was not stated. At 100 um the static drop exceeds
       3%.
     - medium
     - M9 straps at a pitch of 40 um or less.
     - sign-off ir
   * - R15
     - A destination narrower than a dword cannot be written with dword
       enables.
     - low
     - Destinations cover whole dwords. This is a rule of the instruction,
       kept by the testbench's generator.
     - random
   * - R16
     - "Oldest" and its relation to priority were undefined, and an age matrix
       over the heads alone loses the arrival order of later heads.
     - low
     - An age matrix over the fourteen queue entries. The highest priority
       level wins, and the oldest within it.
     - intake
   * - R17
     - Source ranges taken as the whole window stalled on the neighbouring
       register.
     - low
     - Source ranges are the registers that the region touches.
     - regions
   * - S1
     - A two-source head needs 2 operand credits while 1 is free. Younger
       one-beat heads of other threads are granted on each returned credit, so
       the free count never reaches 2 and the older head waits for as long as
       they keep coming. An ALU head that needs two writeback slots starves
       the same way.
     - high
     - The arbiter selects among enabled, hazard-free heads with any needed
       send slot, by priority level and then age. It checks credits and
       writeback slots for the selected head only and grants nothing until
       they suffice.
     - credits
   * - S2
     - A response register split over two beats (dword enables 0x0F, then
       0xF0) counted twice, so the send slot was freed with half its registers
       unwritten and a reader went ahead. A return with every channel off that
       was never sent left its slot busy, and after four such sends the thread
       could send no more.
     - high
     - The message unit returns exactly one beat per response register, with
       all enables clear when every channel is off. The slot counts the
       registers still to return.
     - sends
   * - S3
     - A SIMD16 dword move from r20 with a scalar region (vstride 0, width 1,
       hstride 0) to r20 and r21 reads r20 in both halves. A pipe that wrote
       r20 as soon as half 0 arrived overwrote it while half 1 waited in a
       stalled decode, and half 1 gathered the new value.
     - high
     - The pipe and the message unit present no writeback or return of an
       instruction before the edge after its op_last beat is sampled.
     - sends, a move from r10-r11 to r11-r12 with half 1 stalled behind
       partial message returns and writebacks at the earliest legal edge
   * - S4
     - A send slot of thread 2 retires at edge E as its last register is
       written. An instruction of thread 2 that reads that register enters the
       queue at the same edge with its hazard bit set from the slot as it
       stood before. No later retirement clears the bit, so the thread waits
       for good.
     - high
     - A queue entry written in the clock in which a scoreboard entry of its
       thread retires does not get that entry's bit.
     - sends
   * - S5
     - A packet that disables a busy thread is accepted at edge E and waits in
       the link register. in_ready comes from a register and is still high up
       to edge E + 1, so the word accepted there has no storage and is lost.
     - medium
     - A second link register holds that word. The two link registers are
       emptied in arrival order.
     - intake
   * - V1
     - The die of run r13 was 198.72 x 295.92 um (aspect 1.489), because an
       equal margin was added to a 3:2 core, so the block's outline was not
       3:2.
     - medium
     - The die is 198.72 x 298.08 um, with 4.32 um north and 2.16 um on the
       other sides, which keeps the core's corner on the track grid.
     - floorplan check (die aspect), locked goal die_aspect (1.500 in run
       r18's sign-off)
   * - V2
     - 9,706 hold buffers (12% of the cells) crowded the router's hot spot.
       Flip-flop skew was 168.8 ps at SS, the HB delay cells were barred, and
       the queue leaves saw 269 ps of slew.
     - high
     - HB delay cells freed for the tree stage's hold repair, small gated
       trees rebuilt by distance, early leaves balanced, skew bound of
       100 ps derived from the hold budget.
     - run r18 (3,314 hold buffers); clock report of run r20, 98.1 ps at
       SS and 85.3 ps at FF (passes); run r21 on probe p24's tree, 136.2
       ps at SS (fails, one slow balancing step); run r22 on the same tree,
       109.4 ps at SS and 92.4 ps at FF, macros 135.2 ps at SS (fails,
       open; commit 683f25f raises the early macros, probe p28, not routed)
   * - V3
     - The routed ECO could not add a cell, so 105 hold misses at FF and 441
       slew misses stayed.
     - high
     - Open. ``flow/eco_cells.tcl`` (``make eco-cells``) adds hold buffers
       and slew repair, legalises them, makes every untouched wire FIXED
       and routes only the changed nets again; not yet chained to the final
       stage. On this block its router ran out of memory in its first
       pass (probe p23), so the misses must be repaired before detailed
       route: global route's repair keeps a slew margin (20% in run r19,
       10% in run r20) and extra hold uncertainty at the scan chain heads.
     - the flow's example design (fixed and rerouted, no fixed wire moved);
       on run r18's database (run e18, before the wires were fixed) 359
       cells added, route not finished; run r18 shows 3 hold endpoints and
       258 slew pins, run r19 2 hold endpoints (-2.2 ps at FF) and 26 slew
       pins at SS with 233 router markers, run r20 20 hold endpoints
       (-12.6 ps at FF) and 88 slew pins at SS with 23 markers; run e20's
       ECO, reading the constraints on the routed tree, 19 endpoints
       (-7.9 ps at FF); run e21's ECO, swapping slew drivers to SLVT,
       49 slew pins at SS; run r21 with hold budgets by class at global
       route, 6 hold endpoints (-1.4 ps at FF) and 29 slew pins at SS;
       run e22's ECO, slowing launch flip-flops too, hold met (+2.1 ps at
       FF); run r22 with hold budgets on the data paths, hold met (+2.1 ps
       at FF) with 1,436 hold buffers at global route, 38 slew pins at SS
       (slew open)
   * - V4
     - Detailed route took 4 h 12 min and left 585 markers where the
       crossing wires came down onto the middle banks' pin edges.
     - high
     - Columns A and B stacked around one 42.5 um crossing gap; the gather
       logic in channel AB found as the main load; a 2 um keep-out beside
       the ten bank pin edges in channel AB, held by the floorplan check;
       an M3 blockage at detailed route over the last M3 track outside
       column B's pin edges, where a VIA23 misses M2 spacing to the bank.
     - run r20: 23 markers after 24 passes in 2 h 20 min, all at the
       banks' pin access in channel AB; floorplan check (pin edges) and its
       case cell_in_pin_keepout; run r21 with the keep-out: 3 markers after
       30 passes in 2 h 16 min, all on column B's west pin edge; run r22:
       2 markers after 30 passes in 2 h 12 min, no LVS short; floorplan
       check (pin edge tracks) and its case pin_track_unblocked (open)
   * - V5
     - IR drop 3.76% on VDD north of column C's gap.
     - high
     - The first rail above each macro had lost its via stacks; the macro
       grid's top halo is 1.8 um, and M8 and M9 carry a strap of each net
       every 20 um.
     - placed estimate (make ir-placed); run r20's sign-off, 0.85%
   * - V6
     - Layer RC was one scale fitted to run r11.
     - medium
     - Kit-derived per-layer values tried; the error follows each net's
       neighbours, so the scale stays and the target stays open.
     - runs/rc_breakdown.txt (run r19, kit values 9.05% / 40.87% in
       capacitance); RC correlation of run r20, 6.41% / 22.37% (open)
   * - V7
     - Stage-margin losers held 300 to 850 ps of slack.
     - low
     - Split into launch, data, capture and check terms: data-path wire
       delay on long nets is the cause.
     - runs/stage_margin_breakdown.txt (run r13); stage margin of run r18,
       99.78% (passes)
   * - V8
     - scan_in[4] reached logic with no port buffer.
     - medium
     - Every input gets a port buffer, scan inputs included.
     - floorplan check (input buffers) and its case unbuffered_input
   * - V9
     - The latency goal named a figure that no run printed.
     - medium
     - The goal names bench_issue_latency_cycles.
     - goals of the sign-off command in run r18 (latency 6 cycles, passes)
   * - V10
     - Writeback buffer entries 5 to 7 were never reached, and the bench's
       16-clock mr_ready bound was a guess.
     - medium
     - Occupancy bound of six derived and asserted; mr_ready has no upper
       bound under legal traffic.
     - writes and sends runs
   * - F1
     - At GATHER_BYTES = 16 the block elaborated and sent bytes 16 to 31 of
       every beat as zero, because the source sequencer makes one crossbar
       pass per beat.
     - high
     - Elaboration refuses every value but 32, and the specification offers
       only 32.
     - case gather_bytes_refused
   * - F2
     - Shift mode started with partial returns held inside the block. Every
       gated clock opened, a held return's tag moved to a free send slot, and
       the scoreboard's assertion fired.
     - medium
     - The assertions hold off from shift mode until the reset after it
       (``check_enable``). The function need not survive shift mode.
     - shift
   * - F3
     - Both sign-off modes held scan_en constant, so no corner timed the SE
       pins or the clock gates' test enables.
     - medium
     - The shift mode leaves scan_en free with its 5 ns budget, and the
       integration notes give the parent that budget.
     - shift mode of the sign-off in run r26
   * - F4
     - The plan put the writeback buffer and the write scheduler in column
       C's gap, but no script held them there. Run r26 placed the write
       control at channel AB's north end, so the writeback port register's
       path to the scoreboard ran about 550 um, and setup missed by 49.9 ps
       at func/SS.
     - high
     - The write control (registers and the gates between them) is held to
       the south end of the gap for global placement. The 256-bit data
       registers stay in the east region, since the gap cannot hold them at
       its density.
     - floorplan check (write control) and its case write_control_astray;
       run r28
   * - F5
     - A write buffer's entry gate opened only when the bus did not take the
       write straight from the pin, so its enable waited for the claim of
       the same clock at a gate clocked about 300 ps before its flip-flops.
       Probe p39 missed setup there by 163.9 ps after the clock tree.
     - high
     - The gate opens for the offered free entry, and only the entry flag
       marks it as taken.
     - bench runs writes and random; run r28
