Carronade-TA specification
==========================

Carronade-TA is the thread arbiter and register-region operand gatherer of a
GPU execution unit. It holds the register files of seven hardware threads,
each with 128 registers of 256 bits, in fourteen fakeram7_64x256 macros.
Decoded instructions arrive on the west edge into a two-entry queue per
thread. The block grants the oldest ready thread, reads the source regions of
its head instruction from that thread's macros, gathers them through a byte
crossbar and sends one source of 32 bytes per clock to the execution pipe on
the east edge. ALU writebacks and message returns arrive on the east edge and
are written into the same macros. Instructions of one thread are granted in
order.

The block is one flat partition, ``carronade_ta``, built in ASAP7 with
OpenROAD-flow-scripts for 800 MHz, with about 51,500 cells. You will find the
ports, the intake word, the region rules and the behaviour at the pins edge by
edge in the Carronade-TA interface, which this specification does not repeat.

The kit has only a typical view of fakeram7_64x256, and the flow uses it at
every corner. Every figure below that rests on that view is marked as an
estimate.

Names
-----

=======================  ======================================================
Item                     Name
=======================  ======================================================
top module, sign-off     ``carronade_ta``
clock port               ``clk``
SDC clocks               ``core_clk`` (1.25 ns, mode ``func``) and ``scan_clk``
                         (10 ns, mode ``shift``), both on ``clk``
modes                    ``func`` (scan_en held at 0), ``shift`` (scan_en
                         high, left free in the SDC so that sign-off times
                         it)
reset                    ``rst_n``, active low, synchronised inside
port prefixes            ``in_`` intake, ``op_`` operand out, ``wb_`` ALU
                         writeback, ``mr_`` message return, ``scan_`` test
sizing parameter         ``GATHER_BYTES``, bytes gathered per clock, 32 (no
                         other value is built)
wrappers                 ``sram_64x256``, ``clock_gate``, ``reset_sync``
bench figures            ``gather_rate_pct``, ``issue_latency_cycles``
=======================  ======================================================

Units
-----

==============  ===============================================================
Unit            Contents
==============  ===============================================================
intake          link register and second link register, configuration decode
                (thread enables, 2-bit priority level per thread), two-entry
                queue per thread, intake credits
scoreboard      four send slots per thread (start, length, registers still to
                return), eight ALU entries common to all threads (thread,
                start, length, registers still to write), hazard bits for
                every queue entry
arbiter         age matrix over the fourteen queue entries, priority levels,
                send-slot, credit and writeback-slot checks, one-cycle grant
issue           issue register, source sequencer (one beat per clock), region
                decoder giving the window registers and GATHER_BYTES byte
                selects
register file   fourteen ``sram_64x256`` bank wrappers, access select and
                read-modify-write merge per macro, even and odd thread
                multiplexers
write           writeback buffer (8 entries), message-return register (2
                entries), write scheduler
gather          window register (64 bytes), byte crossbar (GATHER_BYTES
                outputs from 64 inputs)
output          operand register at the east pins, operand credit counter
==============  ===============================================================

``sram_64x256`` wraps fakeram7_64x256, ``clock_gate`` wraps ICGx1 with its SE
pin on scan_en, and ``reset_sync`` holds the reset synchroniser.

Pipeline
--------

Cycle 1 is the clock in which an instruction is at the head of its queue, has
no hazard, finds enough credits and slots, and meets no bank conflict. The
Carronade-TA interface, section "Latency", ties cycle 1 to the intake
handshake.

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 28

   * - Cycle
     - Arbiter and issue
     - Register file
     - Gather and output
   * - 1
     - grant, destination enters the scoreboard at the same edge
     -
     -
   * - 2
     - decode source 0
     - address and enables to the macros that the window touches
     -
   * - 3
     - decode source 1
     - read source 0, thread multiplexer, window register
     -
   * - 4
     -
     - read source 1
     - crossbar, operand register (source 0)
   * - 5
     -
     -
     - source 0 on ``op_*``, crossbar for source 1
   * - 6
     -
     -
     - source 1 on ``op_*``

The next grant is made in the last decode cycle of the previous instruction,
so one beat can leave every clock and a two-source instruction is granted
every two clocks. Each further beat of an instruction adds one cycle. A source
of 32 bytes or less is one beat. A 64-byte source (SIMD16 dword or SIMD8
qword) is two beats from two windows, marked by op_half. An instruction
without a source sends one beat that carries its fields.

The write scheduler decides its macro claims one clock ahead and registers
them. A decode that will lose its macro to a write is therefore known at the
start of its cycle. The decode then waits and no grant is made in that clock.
Stalls happen only in a decode cycle, before any macro is addressed. Every
later stage moves each clock, because the grant has already reserved the
operand credits for all beats of the instruction. The beats of one
instruction can have idle clocks between them, but beats of different
instructions never interleave.

The source sequencer makes one crossbar pass per beat, and only a pass of 32
bytes fills a beat. Elaboration therefore refuses any GATHER_BYTES other than
32.

Sustained rate
~~~~~~~~~~~~~~

The gather rate (``gather_rate_pct``) is the number of beats delivered per
clock, in percent, from the first to the last beat of a stream of two-source
SIMD8 instructions from all seven threads. It must be 100 when no write
reaches a thread while that thread is read and every writeback is sampled 1
to 8 edges after the op_last beat of its instruction.

A write to a thread's macro in a clock in which that thread reads it delays
the read by one clock (two for a partial write). In the seven-thread rotation
a thread reads its macros in two clocks out of fourteen, and its next read
comes fourteen clocks after its last. With the write timing given under
"Writes", a full write sampled 8 edges after op_last and a partial write
sampled 7 or 8 edges after it land on those two clocks. Such writebacks are
outside the workload, which writes no thread while it is read.

Arbitration
-----------

A head is eligible when its thread is enabled, the head has no hazard and, for
a send with response, one of its thread's four send slots is free. Among the
eligible heads the arbiter selects the one of the highest priority level and,
within that level, the oldest. Age is the order of arrival on the link. It is
kept by an age matrix over all fourteen queue entries, because a matrix over
the heads alone loses the order of entries that become heads later.

Only then does the arbiter check the operand credits not yet reserved against
the beats of the selected head and, for an ALU instruction, one free
writeback slot per destination register. If they do not suffice, nothing is
granted in that clock. To avoid starving a head that needs two credits or two
slots, no younger head that needs fewer is granted in its place.

The grant, including the check against the destination issued in the clock
before, completes in one clock.

Hazards
-------

An instruction waits while any of its source ranges or its destination range
overlaps, in its own thread, a send slot with registers still to return or an
ALU entry with registers still to write. A source range is the set of
registers that the region touches, not the whole window. Every register
therefore has at most one outstanding writer, and no register is read while a
write to it is pending.

The heads are not compared against the scoreboard each clock, which would cost
about 13,000 cells. Each queue entry instead holds one hazard bit for each send
slot of its thread and each ALU entry. The bits are set when the entry is
written into the queue, from the live scoreboard entries of its thread, and
when a new scoreboard entry is made for its thread. They are cleared as the
scoreboard entries retire, in the clock in which an entry's last write is
claimed. The bits that a grant sets are in place one clock after it, so in that
clock the head of the same thread is compared directly against the destination
just issued.

Two same-clock cases need care:

- A queue entry written in the clock in which a scoreboard entry of its thread
  retires does not get that entry's bit, because no later retirement would
  clear it.
- A queue entry written in the clock in which a scoreboard entry of its thread
  is made does get that entry's bit.

Register file
-------------

Each thread has an even macro for its even registers and an odd macro for its
odd registers. Register r sits at address r / 2 (rounded down) of its macro. A
window is registers w and w + 1, which are always in different macros, so one
read of each gives the 64-byte window. Only the macros that the region touches
are read. Register 127 is followed by register 0.

Each macro makes at most one access per clock. There are two write buses of
256 bits with their dword enables and addresses. One is fed by the writeback
buffer and one by the message-return register. Both run from the write
scheduler's bus registers beside column C to every macro, each macro chooses between them, and each bus
carries at most one write per clock. The write scheduler claims macros and
buses in this order:

1. the write half of a partial write
2. ALU writeback
3. message return
4. operand read

Writes
~~~~~~

A write with all eight dword enables set is a full write. Any other write is a
partial write, which reads the register in one clock and writes it in the
next. The merge is done in the macro's own access logic, from that macro's
rd_out and the bus data under the dword enables. A partial write therefore
holds only its own macro for two clocks and its bus for the second, and never
uses a thread multiplexer. Writes are made in whole dwords, so a destination
must cover whole dwords.

A writeback sampled at edge S is claimed in the next clock and reaches its
macro at edge S + 2 when nothing earlier in the claim order holds the macro or
bus. A partial write reads at S + 2 and writes at S + 3. A message return
follows the same timing from its own register.

ALU writebacks
~~~~~~~~~~~~~~

ALU writeback has no ready. The pipe returns exactly one writeback for each
destination register, with all dword enables clear when every channel is off.
Such a writeback writes nothing and only frees its slot. A grant of an ALU
instruction takes one writeback slot per destination register, and a slot is
freed in the clock in which the write scheduler claims its write, so a grant
two edges after the writeback is sampled can take it when its macro and bus are
free. There are eight slots and eight buffer entries, so no writeback can be
lost. Because every ALU entry holds at least one slot, the eight ALU entries
never run out before the slots.

Writeback buffer occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~

The writeback buffer has eight entries, one for each writeback slot, but legal
traffic never holds more than six writes in it. A new write takes the lowest
free entry, so entries 6 and 7 are never used. The bench holds six writes in
the buffer, and a model check of the write path shows that seven cannot be
reached.

Writes arrive by the rules of the Carronade-TA interface:

- At most one ALU writeback is sampled in a clock, and the port has no ready.
- Each writeback holds one of the eight slots from the grant of its
  instruction until the write scheduler claims its write. The buffer can
  therefore hold a write only while its slot is held, except a partial write in
  its write half, whose slot was freed one clock earlier.
- A freed slot comes back as a writeback seven edges after the clock of the
  claim at the earliest. The slot is free at the next edge, a waiting writer
  with no source is granted one edge later, its single beat is sampled four
  edges after the grant and its writeback one edge after that. Slots claimed in
  the six clocks before an edge therefore hold no write in the buffer at that
  edge.

Writes leave by the rules of the write scheduler:

- The writeback bus starts at most one write in a clock. It takes the lowest
  buffer entry that can go and takes the write at the pin only when no entry
  can.
- A full write leaves the buffer in the clock in which it is claimed. A full
  write claimed straight from the pin never enters the buffer.
- A partial write leaves the buffer one clock after its claim, in the clock of
  its write half. The bus carries that write half, so in that clock only
  another partial write, to a different macro, can start.
- A macro whose read half is in progress, for an ALU write or a message
  return, takes no new write in that clock.
- A message return takes a macro only when no ALU write in the buffer or at
  the pin can go to it in that clock.

While a write waits, the bus claims a write at least once in every three
clocks. Two idle clocks in a row can follow a partial write when the waiting
writes are full writes to one macro. These cannot start beside the write half,
and a message return takes their macro in that clock, so its read half holds
the macro in the next one.

A count over the six clocks before an edge then gives a first bound. If writes
waited in all six clocks, at least two were claimed, and their slots are still
out of the buffer, which leaves six waiting writes and one in its write half.
If no write waited in one of those clocks, the buffer has gained at most one
write in each clock since. Either way the buffer holds at most seven writes.
Seven would need more idle clocks than the rules above allow, and the model
check below rules it out.

The bench reaches six writes (writes test) with ten writebacks sampled on ten
consecutive edges, the last two on slots freed seven edges earlier. Three
partial writebacks to the odd macro of thread 6 keep the bus in write halves,
so four full writebacks to the odd macro of thread 1 wait, and partial message
returns to that macro take it in the clocks between. A second case of eight
writebacks and four returns takes entry 5 without a freed slot.

The model check covered the write path of the frozen RTL (``write_buffer``,
``write_scheduler``, ``bus_scheduler`` and ``return_port``) under the two
arrival rules above, with ALU writebacks and message returns of any thread,
register and dword enables in every clock otherwise. It proved with
SymbiYosys and ABC's PDR engine that no reachable state holds seven writes,
and that a waiting write is claimed within three clocks. With a bound of five
the same check finds the case of six writes. If a freed slot could be used
again at once, the buffer could fill, so the seven-edge slot loop is what
holds the bound. The check was run outside the repository and is not kept in
it.

The bench follows the buffer with a model of the rules above, compares the
model's mr_ready with the port in every clock and fails when the model holds
more than six writes.

Because six is the bound, no legal traffic can show a fault that appears only
when entry 6 or entry 7 is written, or one that leaves the buffer with seven
working entries. This is the reason given for the mutants of that kind that
survive.

Message returns
~~~~~~~~~~~~~~~

A send with response takes one send slot of its thread at the grant. The slot
number goes out on op_inst and comes back on mr_tag. The message unit returns
exactly one beat for each response register, with all dword enables clear when
every channel is off. The slot counts the registers still to return and is
freed in the clock in which the write of its last register is claimed. A send
without response takes no slot. Message return is held off by mr_ready, which
comes from a register and is low while the two-entry message-return register
cannot take another beat.

The pipe and the message unit present no writeback or return of an
instruction before the edge after the one at which its op_last beat is
sampled. Otherwise an early write of the instruction's own destination could
overwrite a source register that a later beat of the same instruction still
has to read.

Intake and configuration
------------------------

The dispatcher sends an instruction for a thread only while it holds an intake
credit for that thread. Each thread starts with two credits, one per queue
entry, and in_credit returns a credit when an entry is freed. A waiting thread
therefore never blocks the link for the others. in_ready is low only during
the port reset and while a configuration packet waits.

Configuration packets set the thread enables and the priority levels. They are
applied at the intake and never enter a queue. A packet takes effect in the
clock after it is accepted, except a packet that disables a thread with
instructions still queued. That packet waits in the link register until every
earlier instruction of the thread has been granted, and is then applied whole,
so it takes effect in stream order. A disabled thread takes no part in
arbitration and keeps its queued instructions. An instruction that arrives for
a disabled thread is discarded at the intake and its credit returned.

Because in_ready comes from a register, it falls one clock after the packet
that must wait has been accepted. The word accepted in that clock is held in
the second link register. The two link registers are emptied in arrival order.

Reset
-----

There is one clock domain and one reset. ``rst_n`` is the execution unit's
reset. It also resets the dispatcher, the execution pipe and the message unit,
which drop their outstanding beats, writebacks and returns. rst_n must be held
low for at least 16 clocks.

Every flip-flop has a synchronous reset or none, because the kit's scan
flip-flops have no asynchronous reset. The one exception is the flag in
``check_enable`` that holds the assertions off after shift mode. It clears as
soon as rst_n falls, and synthesis removes it because only assertions read it.
``reset_sync`` passes rst_n through four flip-flops and gives two resets:

==========  ======================  ===========================================
Reset       Asserted while          Clears
==========  ======================  ===========================================
port reset  stage 2, 3 or 4 is low  in_ready, mr_ready, op_valid and the other
                                    output registers, the credit counters
core reset  stage 3 is low          every other control register
==========  ======================  ===========================================

The port reset is therefore asserted one clock before the core reset and
released one clock after it, so no port accepts a transfer while the logic
behind it is in reset. You will find the edges at which each port falls,
ignores its inputs and recovers in the Carronade-TA interface, section
"Reset".

Only control state is reset, with one exception. The operand register at the
pins is cleared with op_valid and loaded with zero whenever no beat leaves,
because the interface holds every ``op_*`` output at zero while op_valid is
low.

==========================================  ===================================
State                                       After reset
==========================================  ===================================
link registers                              empty
queues                                      empty, hazard bits and age matrix
                                            clear
thread enables and priority levels          every thread enabled at level 0
send slots, ALU entries, writeback slots    free
issue register and source sequencer         idle
write claims                                none
writeback buffer, message-return register   empty
operand credits                             12, none reserved
in_credit and every op_* output             low
in_ready, mr_ready                          low, high again four edges after
                                            rst_n is sampled high
window register, data of the buffers        not reset
register files                              kept, except a register whose
                                            write was in flight, which is
                                            undefined
==========================================  ===================================

Reset length
~~~~~~~~~~~~

Let F be the first edge at which rst_n is sampled low and N the number of
edges for which it stays low. The port reset then covers edges F + 2 to
F + N + 3 and the core reset edges F + 3 to F + N + 2. One clock of core reset
would clear the block itself, so the length is set by the traffic around it.
The last beat that can leave before the port reset is sampled at F + 2, and
its writebacks are sampled at most 8 edges later, by F + 10. The ports ignore
them only if the port reset lasts until then, which needs N of at least 7.
The minimum of 16 keeps nine more clocks for the dispatcher, the pipe and the
message unit, which take the same rst_n through their own synchronisers and
flush their pipelines.

Floorplan
---------

The core is 194.4 um wide and 291.6 um high, a 3:2 rectangle with its long
edge east (see "Area and outline" below). Columns of macros run north to south and
follow the data flow from west to east. fakeram7_64x256 has its pins on its
west edge in R0, with read data low, write data in the middle and address and
clock high. A column in MY therefore faces east and one in R0 faces west.

==========  ===============  ==================================================
x (um)      Region           Contents
==========  ===============  ==================================================
0 to 26     control strip    intake registers and queues, scoreboard, arbiter,
                             issue, region decoder
26 to 59    column A, MY     even macros of threads 0 to 4, pins east
59 to 89    channel AB       access logic of columns A and B, both write
                             buses, most thread multiplexer gates (placed
                             by global placement, see "Column C access")
89 to 123   column B, R0     odd macros of threads 0 to 4, pins west, each
                             facing its even partner
125 to 158  column C, MY     both macros of threads 5 and 6, pins east, back
                             to back with column B, two above and two below a
                             gap of about 94 um at mid height
158 to 194  east region      access logic of column C (write merge and
                             address) and its hold buffers, window
                             register, crossbar,
                             message-return and port registers
==========  ===============  ==================================================

The control of the write path is placed in the gap of column C, between the
east pins and the crossing described below. Column C holds four macros at a
pitch of 51.84 um, and its gap of 93.6 um is what remains of the 291.6 um
height.
Columns A and B each hold five macros at the same pitch, three stacked from
the north edge (threads 0 to 2) and two from the south edge (threads 3 and
4), which leaves one crossing gap of 42.5 um (core y 98.6 to 141.1 um) in line
with the lower half of column C's gap. The 1,024 wires between channel AB
and the east region (two read OR trees and two write buses of 256 bits)
cross columns B and C on M6 above the macros, and on M2 to M7 in the gaps.
The synthesised thread multiplexers add about 1,000 more, the read data of
threads 5 and 6 on their way to the multiplexer gates (see "Column C
access").
Above a macro only M6 runs east to west. With the five macros spread evenly
and gaps of 13.7 um (run r13), the crossing came down onto the pin edges of
the middle macros, and detailed route left its markers there. With the one
gap the global route's overflowing gcells at its fifth pass fell from 2,481
to 675 and its wire from 1,928,569 to 1,784,852 um (runs r13 and r15b).

============================  ==============
Region                        Cell density
============================  ==============
control strip                 25%
channel AB                    25%
east region                   30%
gap of column C               35%
============================  ==============

Soft placement blockages keep the mouths of the channels clear. Macro
positions, halos, blockages and pins are set by scripts that find the objects
by query, not by fixed lists of instances.

Write control
~~~~~~~~~~~~~

The write scheduler decides the macro claims of each clock from the buffers'
entry flags and the port registers on the east edge, and its retire outputs
reach the scoreboard in the control strip within the same clock. Its
registers, the entry flags and fields of both write buffers, and every gate
on a path between two of these registers therefore stand at the south end of
column C's gap, in line with the crossing. In run r28's netlist these are 494
registers and 1,514 gates, 337 um2 in all. The 256-bit data registers of the
two buffers and of the two write buses (3,072 flip-flops, about 1,120 um2) are
left to the placer, which puts them in the east region beside the port
registers that load them. At the gap's density of 35% the whole gap holds
only about 1,000 um2, so it cannot take them as well.

``flow/write_region.tcl`` finds the registers by name and holds them, with the
gates between them, to a region for global placement. Like the port bands,
the region is released before legalisation. It is as wide as column C and as
high as its cells need at the placement density. Global placement keeps
other cells out of a region, so the gather logic that would otherwise fill
this part of the gap is placed around it, and a larger region pushes that
logic into channel AB.

Global placement counts every placement blockage of the core as fixed area
inside each region, wherever the blockage lies. The hard blockages beside
the pin edges are therefore taken off for global placement and put back
before legalisation. The rows under them are cut, so no cell can be placed
there in either case. The soft blockage at the channel's mouth stays and is
added to the region's area. For run r28 the region is x 127.1 to 160.4 um
and y 102.8 to 137.4 um. The floorplan check holds these registers to the gap, within the 3 um that
legalisation can move them.

Column C access
~~~~~~~~~~~~~~~

The access logic of column C is each bank's write merge and address logic:
the gates that read the bank's read data for a partial write, drive its
write data and select its address. In channel AB this logic would draw two
wires over column B for each bit, the read data out and the write data
back. Left to global placement, 122 of its 1,385 gates stood west of their
pin edge or beyond their bank's height (a trial placement of the current
netlist without the region).

``flow/access_region.tcl`` holds every gate on a signal pin of a column C
bank that takes no read data of a bank outside column C to a region beside
that bank's pin edge, as high as the bank, for global placement: 264 or 265
gates a bank on the current netlist. Registers, clock gates and the clock
pin's driver stay free, and the search passes buffers and inverters. The
region starts 2 um beyond the halo, as the pin-edge keep-out of channel AB
does, and is as wide as its cells need at the placement density with the
soft blockages, which global placement counts inside every region. It is
released before legalisation, as the others are. The floorplan check holds
the same gates east of their bank's pin edge and level with the bank,
within the 3 um that legalisation can move them.

The thread multiplexers are not column C's access logic, and the plan's
partial OR trees of threads 0 to 4 do not survive synthesis. Synthesis
makes the first gate of each bit take data of threads 5 and 6 with data of
threads 0 to 4: thread 5 with one of threads 1 to 4 in a two-input gate,
thread 6 with two of threads 0 to 4 in a three-input gate. No gate takes
column C's data alone, so each such gate costs a wire over column B wherever
it stands, and held east it also sends its result back west to the rest of
the tree. Run r29 held the two-input gates east as well, and global route
ended with overflow over column B's west edge at y 173 to 212 um and 13%
more wire than run r28. These gates are left to global placement, which in
run r28 put 103 to 184 of each column C bank's 512 read data loads in
channel AB; two of the seven nets of that run's last four router markers,
at thread 1's odd bank, were such wires coming down at column B's pin edge.

Trial global routes of the placement alone (ten passes, no repair) on the
current netlist:

=======================================  =========================
Rule                                     gcells over capacity at
                                         passes 5 / 10 / end
=======================================  =========================
no region                                308 / 3 / 1
write merge and address logic (current)  1,077 / 20 / 1
and the two-input multiplexer gates      1,383 / 97 / 53
(run r29)
=======================================  =========================

Pins
~~~~

The west edge carries the intake, clock, reset and scan pins in its middle
third, with the clock in the middle. The east edge carries the operand, ALU
writeback and message-return pins in the execution pipe's pin order. They are
ordered by dword lane from south to north, with the three 256-bit buses
interleaved bit by bit inside each lane and the control pins in the middle of
the edge. East pins are placed on M4 and M6. Every input other than scan_en is
captured by a register next to its pin, and every output leaves a register
next to its pin. scan_en fans out to the SE pin of every scan flip-flop and
the test enable of every clock gate.

Clocking
--------

There is one clock domain. ``core_clk`` (800 MHz, mode ``func``) and
``scan_clk`` (100 MHz, mode ``shift``) are both created on the one clock pin
``clk``. There are no generated, virtual or asynchronous clocks. scan_en is
held at 0 by case analysis in ``func``. In ``shift`` it is left free, so that
its 5 ns input delay times the scan flip-flops' SE pins and the clock gates'
test enables against ``scan_clk``. rst_n is the only asynchronous input and
enters ``reset_sync`` alone.

The clock enters at the middle of the west edge. One register tree is built
against M5's wire RC and routed on M6 and M7 (on M5 to M7 up to run r23,
whose global route detoured the gather window's gated branch to twice its
length; record r23). The clock pins of the macros are taken off before tree synthesis
and hung on the register tree afterwards, so that macros and flip-flops are
balanced. Clock gates are instantiated only through ``clock_gate``, on the
queue entries, the writeback buffer entries, the window register and the
operand register. The gate's test enable is scan_en, so every gated clock runs
during shift.

A write buffer's entry gate opens for the free entry that is offered to the
write at the pin, whether or not the bus takes that write straight from the
pin in the same clock. Only the entry flag marks the entry as taken, and the
fields of a free entry are never read. The gate's enable therefore depends on
the entry flags and the port register, and not on the bus claim. This
matters because a gate drives an entry's 291 to 294 flip-flops along the
whole east edge and is clocked about 300 ps before them, so its enable has
that much less time than a flip-flop's input.

The tree builder clusters a clock net's sinks by distance only from 200 sinks
up. The queue entries' gates drive about 84 flip-flops each, so after the
builder their trees are rebuilt: flip-flops in groups of at most 16 within
50 um under a BUFx8 at each group's centre, up to four groups under a
BUFx12f, the same number of levels on every branch, and the builder's mean
delay from the gate kept, so that the tree above the gate stays balanced.
Leaves that come early are raised by a buffer ahead of them, at most five
rounds, toward the 90th percentile of the flip-flops and never past the
latest one. Each macro hangs on the net above its nearest leaf buffer
through a buffer of its own, and those nets are not all at one depth, so
each macro's buffer is then raised the same way against the macros' own
median and latest arrival.

The skew of the flip-flops' clock pins, the spread of their insertion
delays, must stay within 100 ps at SS and at FF. Setup allows far more: the
tightest budgeted path, the registered claim to the macro address in the
decode cycle, leaves about 350 ps of the 1,212 ps (estimate). Hold sets the
bound. At FF an SDFHx1's clock to QN takes about 30 ps at a light load, and
its capture needs up to about 15 ps of hold time on D or SI, plus the 10 ps
hold uncertainty. A path with one gate between two flip-flops therefore
covers only about 20 ps of skew, and every path that is shorter than the
skew between its ends, plus those 25 ps, needs hold buffers. Skew at FF is
about 0.8 of that at SS (run r13: 136.8 against 168.8 ps). At 100 ps only
paths of fewer than about five gate stages between distant leaves need
buffers, which the plan's 5,000 hold and repair buffers cover. At 168.8 ps
(run r13) the flow inserted 9,706 hold buffers. The clock report
(``make clock-report``) holds each corner to the bound.

Macro inputs need 50 ps of hold (estimate). Columns A and B are fed over at
least 100 um of bus and need little. The inputs of column C come from
registers a few um away and need two to five hold buffers each, and the access
logic of column C in the east region leaves room for them.

Scan
----

Scan replaces the flip-flops with SDFHx1 cells by script after the floorplan
and stitches eight chains by location after global placement, from scan_in[i]
to scan_out[i]. The chains invert, because SDFHx1 has only a QN output. The
scan ports are declared in the RTL, with scan_out tied low until the chains
are stitched. With about 6,500 flip-flops a chain holds about 810 of them, so
one load takes about 810 shift clocks, or 8.1 us at 100 MHz.

Power grid and routing
----------------------

=============  ================================================================
Layer          Use
=============  ================================================================
M1, M2         standard-cell rails
M1 to M7       signals
M4, M6         east pins
M5             macro straps joined to the macros' M4 supply pins
M6, M7         clock wiring (M5 to M7 up to run r23)
M5, M6         power straps
M8, M9         power mesh only, one strap of each net every 20 um, block
               supply pins on M9
=============  ================================================================

The block is flat, so the whole static drop limit of 3% applies at this one
level. "Power grid" below sizes the straps.

Sizes and margins
-----------------

Cells
~~~~~

============================================================  ==============
Part                                                          Cells
============================================================  ==============
byte crossbar at 32 bytes                                     16,000
thread multiplexers, write select and merge per macro         11,000
writeback buffer, message return, scheduler                   5,000
scoreboard tables, hazard bits and compares                   6,000
intake queues, credits and configuration                      2,500
region decoder, arbiter, issue, operand credits               4,000
window, operand and port registers                            2,000
synthesis buffering                                           5,000
total                                                         51,500
============================================================  ==============

The crossbar is the largest part. Each of its 256 output bits chooses among 64
input bytes, which takes about 63 two-input multiplexers, or about 16,000 in
all. The two thread multiplexers choose among seven macros for 256 bits each,
about 3,600 cells as AND-OR trees, and the write select and merge of fourteen
macros adds two cells per bit, about 7,200. The layout adds about 5,000 hold
and repair buffers, which the count leaves out.

Flip-flops
~~~~~~~~~~

The wide registers set the flip-flop count. The split by unit is an estimate.

=======================================================  ==============
Registers                                                Flip-flops
=======================================================  ==============
writeback buffer, 8 entries of 275 bits                  2,200
message-return register, 2 entries of 277 bits           550
writeback and message-return pin registers               550
queues, 14 entries of 67 bits, and two link registers    1,130
window register                                          512
operand register                                         300
scoreboard, hazard bits, age matrix                      770
issue, claims, macro addresses, credits, configuration   490
total                                                    about 6,500
=======================================================  ==============

Area and outline
~~~~~~~~~~~~~~~~

The standard-cell area after synthesis is about 6,500 um2. About 1,900 um2 of
it is the 6,500 flip-flops at 0.29 um2 each (DFFHQNx1), and the other 45,000
cells average 0.10 um2. Scan swaps each flip-flop for an SDFHx1 of 0.36 um2,
which adds about 470 um2. The 5,000 hold and repair buffers add about 350 um2,
and about 380 um2 is left for the clock tree and for upsizing during repair.
The area after scan, clock tree and repair is therefore about 7,700 um2.

Each macro is 33.25 by 46.8 um, or 1,556 um2, so the fourteen take
21,785 um2. The plan sized the core from the estimate, at 54,600 um2.

At RTL freeze the outline is derived from the placed cell area of the frozen
netlist instead, 8,894 um2 after scan, port buffering and placement repair
(run r03). At 54% utilisation the core area is

    (8,894 + 21,785) / 0.54 = 56,814 um2

A 3:2 outline with its long edge east has a height of 1.5 times its width, so
the width is the square root of 56,814 / 1.5, or 194.6 um. Both edges are
rounded to multiples of 2.16 um, the common multiple of the 0.27 um rows and
the 0.048 um M4 tracks, so that macros placed on that grid have their pins on
track. The outline is then

======================  =====================  ==========
Item                    Size (um)              Area (um2)
======================  =====================  ==========
core                    194.40 x 291.60        56,687
core margin             2.16 east, west and
                        south, 4.32 north
die                     198.72 x 298.08        59,235
macro halo              2.0 on every side
pin-edge keep-out       2.0 beyond the halo,
                        on the ten pin edges
                        in channel AB
======================  =====================  ==========

The die is the block's outline in its LEF, so it is 3:2 as well. The margin
is 2.16 um east, west and south, and the north margin of 4.32 um gives the die
the core's aspect (1.5 x 198.72 - 291.6 - 2.16 = 4.32 um, a whole number of
rows). The core's corner stays at (2.16, 2.16) um, on the 2.16 um grid from
the die's origin where the routing tracks start. With 3.24 um at the south
the macros' M4 pins lay half a track off their tracks, and detailed route
found no way into the pins of column B (run r15b).
Every pin of a bank lies on one edge, and in channel AB that edge faces the
channel's merge logic, which was placed 2 to 8 um from it. Run r20 left 13 of
its 23 router markers at the banks' pin access there, so a hard blockage 2 um
wide beyond the halo keeps cells off each of those ten edges, and the rows
under it are cut before the tap cells go in (``flow/tapcell.tcl``). Column
C's pin edges face the east region and have no such blockage; their access
logic is held 2 um beyond the halo for global placement (see "Column C
access").

The banks cover M1 to M4, and their pins lie on M4 at the edge. Where the
last M3 track outside a pin edge is 27 to 32 nm from it, an M3 wire fits on
that track but the M2 end of a VIA23 on it (14 nm beyond the track) misses
the 18 nm M2 spacing to the bank. Column B's west edge lies 27 nm from its
track, and every M2 spacing marker at a pin edge in runs r20 to r23 sat
there. Before detailed route, ``flow/drt_pre.tcl`` puts an M3 blockage over
that track beside each such edge, from the track's far side to the bank.
The east edges of columns A and C lie 5 nm from their tracks, which the
router cannot use, and need none. The blockage is added at that stage and
not in the floorplan, because placement moved far with a 54 nm shift of
column B (run r25). The floorplan check holds a routed database to it.
``flow/floorplan.mk`` holds the cell area, the utilisation and the aspect
ratio, and ``flow/outline.tcl`` derives the core and die from them. The placed
utilisation of this outline is 54.3% (run r05).

At the region densities above, the control strip, channel AB, east region and
gap hold about 7,900 um2 of cells on their gross areas (7,440, 6,860, 11,150
and 2,870 um2). The band south of columns A and B takes the repeaters beyond
that.

Pins and wires
~~~~~~~~~~~~~~

The east edge carries 858 pins, which are 305 of the operand link, 275 of the
ALU writeback and 278 of the message return. Of these, 768 are data pins in
eight lanes of 96. On the 291.6 um edge the mean pitch is 0.34 um. Alternated
between M4 and M6, each layer holds a pin every 0.67 um, which is 14 tracks of
M4 (48 nm pitch) or 10 of M6 (64 nm pitch). The west edge carries 124 pins in
its middle third of 95 um, at 0.77 um.

The 1,024 wires that cross columns B and C on M6 take about a quarter of the
4,550 M6 tracks across the 291.6 um height.

Power grid
~~~~~~~~~~

The static drop on each rail must stay within 3% of 0.7 V, or 21 mV, at the
typical corner with the bench workload's power. Each macro is taken at its
modelled power plus 3 mW for its array, about 5.35 mW, with all fourteen
active (estimate). The block's M9 straps are its supply pins and the sign-off
feeds the grid from them, so the drop that a cell sees is what the layers and
vias between M9 and its rail take.

The regions draw the following currents, from the power of run r13 at 0.7 V.
The whole block draws 102.4 mW, or 146 mA.

=================================  ==========  ============  ================
Load                               Power (mW)  Current (mA)  Density (uA/um2)
=================================  ==========  ============  ================
one macro                          5.35        7.6           4.9
cells of the control strip         3.3         4.7           0.6
cells of channel AB                9.9         14.1          1.6
cells in the gap of column C       4.0         5.8           1.9
cells of the east region           7.1         10.2          1.0
=================================  ==========  ============  ================

A strap of width w and sheet resistance Rs at a pitch p, fed at points a
distance L apart and loaded evenly at a density J, drops J p Rs L² / (8 w)
at mid-span. Each layer is fed where it crosses the straps of the layer
above, so L is that layer's pitch per net. The macros set the sizes over the
columns and the gap of column C sets them elsewhere. The computed drop below
is the larger of the two, and the budget leaves room for local density peaks.

================  ==========  =============  ============  ========  ======
Layer             Width (um)  Pitch per net  Share of      Computed  Budget
                              (um)           tracks        (mV)      (mV)
================  ==========  =============  ============  ========  ======
M9                1.8         20             power only    0         0
M8                1.8         20             power only    1.1       2.0
M7                0.544       20             6%            3.6       4.0
M6                0.288       5.4            12%           0.7       1.5
M5                0.12        5.4, over      5%, over      0.2       1.0
                              macros 2.7     macros 11%
M1, M2 rails      0.018       0.54           one per row   0.1       2.0
V2 to V4 stacks               5.4                          0.1       1.0
V5 to V8 arrays                                            0.6       1.0
total                                                      6.4       12.5
================  ==========  =============  ============  ========  ======

The budget of 12.5 mV is 1.8% and leaves 8.5 mV. That margin covers what a
placed database lacks (the clock tree and hold buffers, 4.9 mW in run r13)
and the difference between the placed estimate and the sign-off. The share of
tracks counts the tracks that the straps of both nets cover, with their
spacing. The figure for V5 to V8 is the largest sum over those via levels on
the paths traced in run r15a's placed database.

Every rail needs its via stack at each M5 strap that it crosses. A macro's
top edge lies 0.09 um above a row boundary, so with the macro grid's halo at
2 um the core's M5 straps in a gap began 0.02 um below the first VDD rail
above the macro. The grid generator removed the via stacks on that rail
(warning PDN-0195, 72 times in runs r13 and r15a), and the rail was fed only
from the ends of its row, up to 35 um away. At the worst point of run r13
that rail took 18.7 of the 26.3 mV. The macro grid's top halo is therefore
1.8 um, while the placement halo stays 2 um.

You can estimate the drop on a placed database before a whole run with
``scripts/ir_placed.tcl``. It gives each instance its power from an earlier
run's sign-off power table by name (a cell that has no match takes the mean
of its master), adds the 3 mW to each macro, uses the kit's layer and via
resistances and feeds the grid from the M9 straps. It is a design-time
estimate and not the sign-off's check.

=================================  ===============  ===============
Database                           VDD              VSS
=================================  ===============  ===============
run r13 final, sign-off            26.3 mV, 3.76%   14.1 mV, 2.02%
run r13 placed                     23.3 mV, 3.33%   13.6 mV, 1.94%
run r15a placed                    17.4 mV, 2.49%   5.9 mV, 0.84%
run r15b placed                    9.8 mV, 1.40%    4.5 mV, 0.64%
run r15a placed, 1.8 um top halo   4.2 mV, 0.60%    5.9 mV, 0.84%
run r15b placed, 1.8 um top halo   4.2 mV, 0.60%    4.5 mV, 0.64%
=================================  ===============  ===============

Runs r13, r15a and r15b all built their grids with the 2 um halo, and run r13
had straps of each net every 40 um on M8 and M9. For the last two rows the
grid of the placed database was rebuilt with the 1.8 um top halo. A placed
database lacks the clock tree and hold buffers, and cells move after
placement, so the estimate reads low. On run r13 it read 3.0 mV below the
sign-off on VDD and 0.5 mV below on VSS. With the 1.8 um halo the worst drop
is at a macro in column B, and no pin reads more than 4.2 mV.

Read path
~~~~~~~~~

The longest paths are the macro read through the thread multiplexer into the
window register, about 230 um from column A, and the write buses to column A.
At the slow corner the read path is budgeted as follows (estimate):

====================================================  ============
Step                                                  Delay (ps)
====================================================  ============
macro clock to rd_out, 218 ps typical, derated 10%    240
wire, about 230 um                                    230
thread multiplexer                                    80
total                                                 550
period less setup uncertainty, 1,250 - 38             1,212
left for skew and the window register's setup         662
====================================================  ============

The registered claim, stall and macro address path in the decode cycle is
about 810 ps. With the macro's 50 ps setup it leaves about 350 ps (estimate).

Layer RC
~~~~~~~~

Before detailed routing the flow estimates wire parasitics from per-layer R
and C that the technology set-up writes. It starts from the platform's values
for M2 to M7, which the extraction of run r11 found low: on routed nets over
20 um the median signed error of the estimate was -19.5% in wire capacitance
and -25.8% in wire delay. The set-up therefore multiplies the capacitance of
M2 to M7 by 1.24 (1 / 0.805) and their resistance by 1.10, which raises the
estimated delay of a long net by about 1.36 where its own capacitance sets it.
The scale is the same on every layer, because the error was measured per net
and not per layer. M8 and M9 take the extraction rules' values. Each final run
measures the result against the target (runs/rc_correlation.txt).

Per-layer values derived from the kit's extraction rules, at the spacing that
routed nets see, were tried on run r13's and run r19's placements without a
new run (estimate; runs/rc_breakdown.txt, run r19). They match the
extracted wire R of 21,856 routed nets to 0.02% at the median, and the rules'
side values, applied to each net's own neighbour spacing, give its extracted
wire capacitance within 3.34% at the median and 13.85% at the 90th
percentile. Across nets, however, the extracted capacitance per um follows
how much of a net's wire has metal one track away, from 0.117 fF/um where
less than a fifth of the wire has a neighbour to 0.219 fF/um where more than
four fifths has, while global route's estimate is 0.21 fF/um on every net,
since it knows only the layer. The extraction also places each long
segment's coupling capacitance at its far end (18,917 of the 19,045 resistors
over 300 ohm in run r19, 96.9 pF at the far ends against 0.8 pF at the
driver ends), which raises the extracted delay of long runs. Three layer RC
settings have been measured against the extraction at the slow corner:

===============================  ===============  ===============  ==============
Layer RC                         capacitance,     wire delay,      run
                                 median / 90th    median / 90th
===============================  ===============  ===============  ==============
platform values, M2 to M7        bias -19.5%      bias -25.8%      r11
one scale, R x1.10, C x1.24      6.69% / 23.21%   14.70% / 37.51%  r19
kit values from the rules        9.05% / 40.87%   21.56% / 40.70%  r19 (estimate)
===============================  ===============  ===============  ==============

No value per layer can meet 5% and 15%, since the spread lies across nets on
the same layer. The set-up therefore keeps the scale, and the correlation
target stays open with its figures and this cause. Meeting it needs an
estimate that knows each net's neighbours, for example from global route's
usage of each gcell, which the flow's estimate does not offer.

Latency
~~~~~~~

The second beat reaches the port in cycle 6, against the limit of 7. The
spare cycle is held for the layout, for example for a register on the read
path if placement shows that it is needed. The figure counts from the head of
the queue, not from the intake handshake, and assumes that the read path fits
one clock (estimate).

Writeback slots
~~~~~~~~~~~~~~~

A writeback slot is held from the grant that takes it to the grant that can
take it again. With writebacks sampled at most 8 edges after op_last, that
loop is 15 clocks for a full or partial write:

==================================================  ========  ===========
Step                                                Clocks    Edge
==================================================  ========  ===========
grant, slot taken                                             G
op_last beat sampled                                5         G + 5
writeback sampled, at most 8 edges later            8         G + 13
claimed, slot freed                                 1         G + 14
grant that takes the freed slot                     1         G + 15
total                                               15
==================================================  ========  ===========

A two-source instruction with one destination is granted every two clocks,
so eight grants take place within the loop, and eight slots keep the full
rate with one clock to spare. Each clock by which a writeback comes later, or
waits for its macro or bus, adds one clock to the loop, and past 16 clocks
the rate falls.

Operand credits
~~~~~~~~~~~~~~~

The block holds 12 operand credits after reset. A credit sampled on op_credit
at edge T is counted at T + 1 and can be reserved by a grant at T + 2. With a
receiver that returns each credit in the clock after it takes the beat, a
credit is held for 8 clocks:

==================================================  ========  ===========
Step                                                Clocks    Edge
==================================================  ========  ===========
grant, credits reserved for both beats                        G
second beat sampled                                 5         G + 5
credit sampled on op_credit                         1         G + 6
credit counted                                      1         G + 7
grant that reserves it again                        1         G + 8
total                                               8
==================================================  ========  ===========

At one beat per clock, 8 credits are in use at a time, so the receiver must
hold at least 8 beats for the full rate. The 12 credits leave the receiver 4
clocks of its own before it returns a credit.

Targets
-------

=========================  ====================================================
Target                     Value
=========================  ====================================================
setup                      at SS, 0.63 V, 100 C
hold                       at SS, 0.63 V, 100 C and at FF
clock uncertainty          setup 38 ps, hold 10 ps
input and output delay     intake 625 ps, operand out 440 ps, writeback and
                           message return 500 ps
issue latency              at most 7 cycles from the head of the queue
                           (scoreboard clear, no bank conflict) to the second
                           source at the east port, plus one per further
                           source
gather rate                100% on a conflict-free stream, as defined under
                           "Sustained rate"
Vt mix                     SLVT at most 35% of cells, LVT unrestricted
static IR drop             at most 3% per rail, each macro at 3 mW while
                           accessed, all fourteen active
layer RC                   on routed nets over 20 um, global-route estimate of
                           net capacitance and wire delay against extraction,
                           median error within 5% and 90% of nets within 15%
stage margins              each stage's setup margin stands in the flow
                           settings with its reason, and the slack change from
                           global route to sign-off stays inside it at 99% of
                           endpoints
outline                    3:2, long edge east, 54% utilisation at RTL freeze
layers                     signals on M1 to M7, M8 and M9 power only
=========================  ====================================================

Reusing the flow
----------------

The flow can start the next ASAP7 block that uses fakeram7_64x256. Some of its
files hold this block's own decisions, and the rest serve any such block.

==============================  ================================================
This block's own                Contents
==============================  ================================================
``design.json``                 top, RTL files, clock, reset, bench
``constraints/``                SDC of each mode: clocks, port budgets, the
                                neighbours' driver and load
``flow/floorplan.mk``           cell area, utilisation and aspect that set the
                                outline
``flow/macros.tcl``             macro columns, orientations and channel widths
``flow/pin_order.py``           pin order of each edge (writes
                                ``flow/pin_order.txt``)
``flow/pdn.tcl``                strap widths and pitches, sized for this
                                block's current
``flow/place.mk``               placement density of the plan's regions
``signoff/``                    sign-off configuration and limits
==============================  ================================================

The margins of the outline have reasons of their own. The core edges and the
east, west and south margins of 2.16 um are multiples of the 0.27 um rows and
the 0.048 um M4 tracks, so that macros on that grid have their pins on track.
The north margin brings the die to the core's aspect, rounded to rows
(4.32 um for a 3:2 core). The east pins keep 2 um clear at each end of the
edge and the west pins take the middle third.

Any block of this kind reuses the following:

- the technology set-up, which writes the don't-use list, the clock cells,
  the Vt file, the layer RC and the stage margins from the installed kit into
  the build folder,
- the flow settings by stage (corners with the macro's one view, Vt mix,
  signals on M2 to M7, M8 and M9 for the supply only), and the hooks named in
  them,
- the project's own checks and the hand-off scripts, once the design name,
  and in the floorplan check the macro columns and port prefixes, are changed.

The layer RC scale of 1.10 on R and 1.24 on C was measured on this block's
nets, as the section "Layer RC" shows. Keep it for a block of similar wire lengths and measure
it again after the first routed run. The stage margins are fractions of the
period (5% at the clock tree, 2% from global route to sign-off) and follow the
period given to the set-up.

For a new block, set these first: the RTL list, top, clock and reset in
``design.json``, the period, Vt list and SLVT cap of the technology set-up,
the cell area from the frozen netlist's placed area with the utilisation and
aspect, the macro columns, the pin order, the SDC of each mode and the
sign-off limits.

Each stage expects the following of its input:

==============  ================================================================
Stage           Expects
==============  ================================================================
synthesis       macros instantiated by name, clock gates only through one
                wrapper, flip-flops with a synchronous reset or none, since
                the scan flip-flops have no asynchronous reset
floorplan       every port listed once in the pin order, macros found by
                query, a supply grid with its pins on M9
global place    a register next to every port, found from the port by the
                hook; scan chains stitched after it
clock tree      one clock; the macros' clock pins taken off the tree before
                it and hung on it after; the SDC read again, so that the port
                budgets follow the built tree
global route    the repaired clock tree; its repair keeps a 10% slew margin,
                and 30% on nets over 100 um, whose extracted wire delay runs
                up to 35% above the estimate (``flow/grt_slew.tcl``), and gives the scan chains' first flip-flops 70 ps of hold
                uncertainty instead of 10 ps, because global route estimates
                their long scan wires from the west edge high; paths from
                the data input ports need 20 ps more hold slack and paths
                into the data pins of the write buses' registers and the
                buffer entries 10 ps more, set as minimum delays for this
                stage's repair only, because those classes lost up to 20 and
                14 ps of hold from global route to sign-off (run e20) and
                their scan paths did not; the slew that the timing repair
                leaves is repaired after it, and hold again, under those
                budgets; it keeps the
                snapshot of wire and slack estimates that the correlation and
                stage-margin checks compare with
detailed route  a global route without overflow; an M3 blockage over the
                last M3 track outside any macro pin edge that lies 27 to
                32 nm from it (``flow/drt_pre.tcl``, which finds the edges
                from the tracks and VIA23); at most 30 passes
routed ECO      on the extracted wires, Vt swaps for setup (flip-flops with
                20 ps of hold slack on every pin too), a slower flavour for
                the leaf clock buffer of a register that still misses
                setup, Vt swaps for hold (the launching flip-flop too) and
                slew, none of which moves a pin (``flow/eco.tcl``). The
                ECO reads the
                constraints again once the routed parasitics are in, so
                that the port budgets count from the register that
                sign-off chooses on the routed tree. The ECO with new cells
                (``make eco-cells``) makes every untouched wire FIXED, so
                that the router moves only the changed nets and the wires
                beside the new cells, and sets them back to ROUTED after.
                Its detailed route still loads the whole design and sweeps
                the whole die in its first pass; on this block it grew past
                39 GB in the first 30% of that pass on four threads (probe
                p23), so it cannot finish here, and a block of this size must
                repair hold and slew before detailed route. The route of the
                markers' nets alone (``make eco-route``, with every other
                wire FIXED) sweeps the die in the same way in its first
                two passes, 30 and 27 minutes at up to 41 GB on four
                threads, and on run r28 it ended with more markers than it
                started from (record e28), so it stays outside the chain as
                well.
final           extraction and GDS, then the own checks, the sign-off
                command and the hand-off views
==============  ================================================================
