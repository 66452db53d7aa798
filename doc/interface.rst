Carronade-TA interface
======================

Carronade-TA takes decoded instructions for seven hardware threads on its west
edge, picks the oldest ready thread, gathers each source region out of that
thread's register file and sends one gathered source of up to 32 bytes per
clock out of its east edge. ALU writebacks and message returns arrive on the
east edge and are written into the same register files. This document gives
what you see at the ports, fully enough to build a checker from. The internal
pipeline and floorplan are in the Carronade-TA specification.

Every port is synchronous to the rising edge of ``clk``. Every input other than
scan_en is captured by a register next to its pin, and every output leaves a
register next to its pin. scan_en drives the scan enable of every scan
flip-flop and the test enable of every clock gate. A transfer happens at a
rising edge at which its valid and ready (or credit) conditions are both high.

Ports
-----

West edge:

=============  ===  =====  ====================================================
Port           Dir  Width  Use
=============  ===  =====  ====================================================
clk            in   1      core clock, 800 MHz; scan shift clock, 100 MHz
rst_n          in   1      reset, active low, asynchronous at the pin
in_valid       in   1      intake word valid
in_ready       out  1      intake ready, from a register
in_data        in   96     instruction or configuration packet
in_credit      out  7      bit t pulses for one clock when one queue entry of
                           thread t is freed
scan_en        in   1      scan shift enable, 0 in functional mode
scan_in        in   8      scan chain inputs
scan_out       out  8      scan chain outputs
=============  ===  =====  ====================================================

East edge:

=============  ===  =====  ====================================================
Port           Dir  Width  Use
=============  ===  =====  ====================================================
op_valid       out  1      one operand beat
op_data        out  256    gathered bytes, byte j on bits 8j+7 to 8j
op_thread      out  3      thread of the instruction
op_source      out  2      source index, 0 or 1
op_half        out  1      second 32 bytes of a 64-byte source
op_last        out  1      last beat of the instruction
op_inst        out  40     instruction fields, see below
op_credit      in   1      one operand credit returned
wb_valid       in   1      ALU writeback, no ready
wb_thread      in   3      thread
wb_reg         in   7      register
wb_dword_en    in   8      dword enables, bit d for bytes 4d+3 to 4d
wb_data        in   256    data
mr_valid       in   1      message return valid
mr_ready       out  1      message return ready, from a register
mr_thread      in   3      thread
mr_reg         in   7      register
mr_tag         in   2      send slot of the send that this return answers
mr_dword_en    in   8      dword enables
mr_data        in   256    data
=============  ===  =====  ====================================================

The op_* outputs other than op_valid are meaningful only while op_valid is
high. They are held at zero while op_valid is low.

Registers and threads
---------------------

Each thread has 128 registers of 256 bits (32 bytes), r0 to r127. Register
numbers wrap, so r127 is followed by r0. Byte b of register r has the byte
address 32r + b, taken modulo 4096. The register contents are not reset and
survive a reset, except the registers whose writes section "Reset" names. A
register that has never been written reads an undefined value.

Intake word
-----------

Bit 95 of ``in_data`` tells an instruction (0) from a configuration packet (1).

Instruction
~~~~~~~~~~~

======  ===========  ==========================================================
Bits    Field        Meaning
======  ===========  ==========================================================
95      kind         0
94:92   thread       0 to 6
91:84   opcode       passed on unchanged
83:82   class        0 ALU, 1 send with response, 2 send without response,
                     3 reserved
81      exec_size    0 SIMD8, 1 SIMD16
80:74   dst_reg      first destination or response register
73:71   dst_len      number of destination or response registers
70:69   src_count    number of sources, 0 to 2
68:47   src0         region of source 0
46:25   src1         region of source 1
24:0    reserved     0
======  ===========  ==========================================================

A region is 22 bits wide:

=========  =============  =====================================================
Bits       Field          Meaning
=========  =============  =====================================================
21:15      reg            register of the region's origin
14:10      subreg         byte offset of the origin in that register, 0 to 31
9:7        vstride        elements between rows: code 0 to 6 is 0, 1, 2, 4, 8,
                          16, 32
6:4        width          elements per row: code 0 to 4 is 1, 2, 4, 8, 16
3:2        hstride        elements between columns: code 0 to 3 is 0, 1, 2, 4
1:0        type           element size: 0 byte, 1 word, 2 dword, 3 qword
=========  =============  =====================================================

A legal instruction keeps to these rules. The block's behaviour for anything
else is undefined, and a test generator must not produce it.

- thread is 0 to 6 and class is not 3. Codes outside the tables are not used.
- An ALU instruction has dst_len 0, 1 or 2. A send with response has dst_len 1
  to 4. A send without response has dst_len 0.
- A source has channels times element size of 8 to 64 bytes, where channels is
  8 (SIMD8) or 16 (SIMD16). A SIMD16 qword source is not allowed.
- Each beat of a source lies inside its window, as defined below.
- A source touches at most four registers, as defined below.
- The width divides the channel count.

Fields of a source beyond src_count, and dst_reg when dst_len is 0, are
ignored, except that op_inst still carries dst_reg.

Region gather
~~~~~~~~~~~~~

For channel c of a source with element size s bytes, the element starts at the
byte address

    A(c) = 32 reg + subreg + s (vstride floor(c / width) + hstride (c mod width))

taken modulo 4096. A source of 32 bytes or less is one beat. A source of 64
bytes is two beats, and beat h (op_half = h) carries channels h n to h n + n - 1,
where n = 32 / s. In a beat, output byte j is byte j mod s of the element of
channel h n + floor(j / s). Bytes past the last channel of the beat are zero,
so a SIMD8 byte source fills bytes 0 to 7 and zeroes the rest.

The window of a beat is the two registers w and w + 1, where w is the register
that holds the first byte of the beat's first channel. Every byte of the beat
must lie in the window.

The registers that a source touches run from reg to the register that holds
the last byte of its last channel. Because both strides are zero or positive,
this range is contiguous. A legal source keeps it to four registers or fewer,
so a region such as SIMD16 dword with a vertical stride of 32, whose second
beat starts four registers above the origin, is not allowed. The hazard checks
below use this range.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

======  ============  =========================================================
Bits    Field         Meaning
======  ============  =========================================================
95      kind          1
94      set_enable    1 to load the thread enables from enable
93      set_priority  1 to load the priority levels from priority
29:16   priority      2-bit level of thread t at bits 17 + 2t to 16 + 2t,
                      3 is highest
6:0     enable        bit t enables thread t
others  reserved      0
======  ============  =========================================================

After reset every thread is enabled at priority level 0.

A configuration packet never enters a queue and needs no intake credit. A
packet accepted at edge C decides the grants from C + 2 on, and a grant at
C + 1 still uses the old enables and levels. A packet that clears the enable
of a thread that still has an instruction in its queue waits instead until
every instruction of that thread accepted before it has been granted, and is
then applied whole. While it waits, in_ready is low.

A disabled thread takes no part in arbitration. Its queued instructions stay
queued. An instruction accepted for a disabled thread is discarded and its
intake credit is returned on in_credit.

Operand beat
------------

op_inst carries the instruction fields that the execution pipe needs:

======  ===========  ==========================================================
Bits    Field        Meaning
======  ===========  ==========================================================
39:32   opcode       from the instruction
31:30   class        from the instruction
29      exec_size    from the instruction
28:22   dst_reg      from the instruction
21:19   dst_len      from the instruction
18:17   send_slot    slot taken by a send with response, else 0
16:15   src_count    from the instruction
14:13   src0_type    element type of source 0, 0 when absent
12:11   src1_type    element type of source 1, 0 when absent
10:0    reserved     0
======  ===========  ==========================================================

An instruction sends its beats in this order, one beat per transfer: source 0
half 0, source 0 half 1 (64-byte sources only), source 1 half 0, source 1
half 1. op_last marks the final beat. An instruction with no source sends a
single beat with op_source 0, op_half 0, op_last 1 and op_data zero. Beats of
different instructions never interleave, but an instruction's beats can have
idle clocks between them.

Instructions of one thread leave in the order in which they were accepted.

Operand credits
~~~~~~~~~~~~~~~

The block holds 12 operand credits after reset. It sends a beat only while it
holds a credit, and each beat uses one. The receiver returns one credit per
clock at most by holding op_credit high for that clock. The block never holds
more than 12 credits, so a return beyond that count is ignored. Because the
grant of an instruction reserves the credits for all its beats, an instruction
is granted only while the credits not yet reserved cover its beats.

A credit returned at edge T can be reserved by a grant at edge T + 2. From the
grant that reserves a credit to the grant that can reserve it again takes about
eight clocks when the receiver returns each credit in the clock after its beat,
so the receiver must hold at least 8 beats for the full rate, and 12 are
planned.

Intake
------

The dispatcher starts with two intake credits for each thread after reset. It
sends an instruction for thread t only while it holds a credit for t, and each
instruction uses one. in_credit[t] is high for one clock each time an entry of
thread t is freed, which happens when the instruction is granted or is
discarded for a disabled thread. For a grant at edge G the pulse is sampled at
G + 1. For an instruction accepted at edge A and discarded, it is sampled at
A + 2 when no packet waits ahead of it. Several bits of in_credit can be high
in one clock.

in_ready is high except while the port reset is asserted and while a
configuration packet waits. in_valid and in_data may change while in_ready is
low. Because in_ready comes from a register, it falls one clock after the
packet that makes it fall is accepted. A word accepted in that clock is held in
a second link register and is processed after the waiting packet, so no
accepted word is lost and stream order is kept.

An instruction for a thread that holds no credit, an instruction for thread 7,
or class 3 breaks the protocol, and the block's behaviour is then undefined.

Arbitration and issue
---------------------

A thread's head instruction is eligible when the thread is enabled, the
instruction is free of hazards and, for a send with response, one of the
thread's four send slots is free. Among the eligible heads the block selects
the one of highest priority level, and among those the oldest, by the order in
which the instructions were accepted at the intake. It grants the selected
head when the operand credits not yet reserved cover all its beats and, for an
ALU instruction, a writeback slot is free for each destination register. If
they do not, no instruction is granted in that clock. A younger head that needs
fewer credits or slots therefore never passes the selected one.

An instruction has a hazard while any of its source ranges or its destination
range overlaps, in its own thread, the response range of a send slot that
still has registers to return, or a destination register of an ALU
instruction that is still to be written. A destination range runs from
dst_reg for dst_len registers, wrapping at r127. So every register has at most
one outstanding writer, and no register is read while a write to it is
pending. An instruction that enters its queue in the same clock as the entry
that it depends on retires is not held by that entry.

A write sampled at edge S is claimed in the clock that follows S when its
macro and write bus are free, and otherwise later, by the claim order (see
"Requests that meet"). A writeback slot is freed, and the hazard on its
register ends, in the clock in which its write is claimed. A send slot is
freed, and the hazard on its whole response range ends, in the clock in which
the write of its last register is claimed. After a write sampled at S whose
macro and bus are free, a grant at S + 2 can therefore take the slot or depend
on the register.

Latency
~~~~~~~

Cycle 1 is the clock in which an instruction is at the head of its queue with
no hazard, enough credits and slots, and no bank conflict. With the unit
otherwise idle, an instruction accepted at edge E is written into its queue at
edge E + 1, so cycle 1 starts at edge E + 1. The issue latency of a beat is the
number of the edge at which the beat is sampled on the port, with edge E + 1
counted as 0, so a second beat sampled at E + 7 has latency 6. The
specification requires at most 7 for the second beat and one more for each
further beat.

ALU writeback
-------------

The execution pipe returns exactly one writeback for each destination register
of each granted ALU instruction, naming the register in wb_thread and wb_reg.
A writeback whose channels are all off has all dword enables clear. It writes
nothing and only frees its slot. The writebacks of one instruction can come in
any order and can interleave with those of other instructions.

The pipe presents no writeback of an instruction before the edge after the one
at which that instruction's op_last beat is sampled, because an early write
could overwrite a source that a later beat of the same instruction still has
to read. The full gather rate is specified while every writeback is sampled 1
to 8 edges after the op_last beat of its instruction and does not land on the
two clocks in which its thread's next instruction reads its macros. In a
seven-thread rotation that read comes fourteen clocks after the thread's last
one, so a writeback at 7 or 8 edges can meet it and stall that read. A partial
writeback holds the writeback bus for a second clock, so a full writeback
sampled on the next edge is written one clock later than it would be otherwise
and can meet its thread's read in the same way.

A writeback slot is taken at the grant for each destination register and freed
when that register's write is claimed (see "Arbitration and issue"). There are
eight slots, and the block buffers eight writebacks, so no writeback is lost.

Message return
--------------

A send with response takes one of its thread's four send slots at the grant.
The slot number goes out in op_inst.send_slot and comes back on mr_tag. The
message unit returns exactly one beat for each response register, from dst_reg
for dst_len registers, in any order. Each beat carries all the enabled dwords
of its register, and a beat whose channels are all off has all dword enables
clear. The slot is freed when the write of its last register is claimed (see
"Arbitration and issue"). A send without response takes no slot and gets no
return. Like writebacks, no return of a send is presented before the edge after
its op_last beat is sampled.

mr_ready comes from a register and is low during the port reset and while the
two-entry message-return buffer cannot take another beat.

Return flow control
~~~~~~~~~~~~~~~~~~~

Because mr_valid reaches the ready logic only through its capture register,
the block counts a beat that may be accepted at an edge as already buffered.
mr_ready is low in the clock after edge E when, after E, the buffer holds two
returns, or holds one return while mr_ready was high in the clock before E. A
return with all or none of its dword enables set, whose macro and bus are free,
is written straight from its capture register and never enters the buffer, so
mr_ready falls only while returns are held in the buffer.

A buffered return is written into its macro only in a clock in which no write
ahead of it in the claim order (see "Requests that meet") can take that macro.
The Carronade-TA specification lists the claim rules in full, section
"Writeback buffer occupancy". A partial ALU write holds its macro for two clocks, so partial writebacks to
one macro sampled every second clock keep the macro claimed in every clock. A
thread that issues ALU instructions back to back, each with one destination
register of the same parity and partial dword enables, and whose writebacks
follow at a fixed delay, reaches that rate for as long as its stream lasts.
Returns to that macro wait the whole time, and when both buffered returns wait
in this way, mr_ready stays low with them.

There is therefore no upper bound on how long mr_ready stays low under legal
traffic. The message unit must hold a beat on mr_valid for as long as mr_ready
is low and must not drop or time out a return. The block takes every return
once the ALU writebacks to the macros of the buffered returns stop.

Writes
~~~~~~

A write with all eight dword enables set replaces the register. Any other write
changes only the enabled dwords. Writes are made in whole dwords. Because of the
hazard rule, at most one write to a register is outstanding at a time, so
writes to one register never meet.

Requests that meet
------------------

The table gives the outcome wherever requests can meet on one register, macro,
bus, slot or queue.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Writeback, message return, the write half of   All complete. Each macro makes
a partial write and an operand read on one     one access per clock in the
macro in one clock                             order: write half of a partial
                                               write, writeback, message
                                               return, operand read. The
                                               others wait. The read waits in
                                               its decode clock, and no other
                                               instruction is granted then.
Two writes on one write bus in one clock       Cannot happen. Each bus carries
                                               one write per clock, and the
                                               second waits.
Writeback and message return to different      Both are written in the same
macros in one clock                            clock, on their own buses.
Read of a register with an ALU write pending,  Cannot happen. The reader waits
or in the response range of a send slot that   until the write, or the slot's
still has registers to return                  last write, is claimed (hazard
                                               rule).
Write to a register that a granted             Cannot happen within the
instruction still has to read                  protocol. An earlier reader of
                                               the same thread has sent its
                                               last beat before any later
                                               writer's writeback arrives.
Configuration packet that disables a thread    The packet waits, with in_ready
with instructions queued                       low, until those instructions
                                               are granted, and is then
                                               applied.
Word accepted in the clock in which a waiting  Kept in the second link
packet turns in_ready low                      register, processed after the
                                               packet.
Instruction for a disabled thread              Discarded, credit returned.
Two heads of equal priority ready together     The older one is granted.
Head that needs more operand credits or        Nothing is granted until the
writeback slots than are free                  credits and slots suffice, if
                                               it is still the selected head.
Send with response when all four send slots    The send waits. Other threads
of its thread are busy                         go on.
Operand credits at zero                        No beat is sent. Beats already
                                               granted have their credits
                                               reserved.
Two bits of in_credit in one clock             Both are credits, one each.
Writeback for a thread being read              Allowed. It can stall that
                                               thread's read by one clock (two
                                               for a partial write).
=============================================  ================================

Reset
-----

``rst_n`` is the execution unit's reset. The dispatcher, the execution pipe
and the message unit are reset by the same signal and drop every beat,
writeback and return that was outstanding. rst_n must be held low for at least
16 rising edges of ``clk``. It is synchronised inside by a four-stage chain,
which gives a port reset and a core reset. The port reset is asserted one clock
before the core reset and released one clock after it, so no port accepts a
transfer while the logic behind it is in reset.

Taking edge F as the first rising edge at which rst_n is sampled low, and edge
R as the first at which it is sampled high again, the table gives the edge at
which each output register takes its value, so a neighbour samples it one edge
later. Outputs sampled at F + 1 and F + 2 can still show the state from before
the reset.

================================  ==============================================
Event                             Edge
================================  ==============================================
in_ready, mr_ready, op_valid and  low from edge F + 2
in_credit forced low
core state cleared                at edges F + 3 onwards, up to R + 2
wb_valid, mr_valid, op_credit     ignored from edge F + 2 up to R + 3
ignored
in_ready and mr_ready high        from edge R + 4
first transfer accepted           at edge R + 5
================================  ==============================================

A writeback or return sampled before F + 2 whose register has not been written
leaves that register undefined, and those sampled from F + 2 to R + 3 write
nothing.

After reset, the queues, send slots, writeback slots and buffers are empty, the
operand credit count is 12, every thread is enabled at priority level 0, and
every output other than scan_out is low except in_ready and mr_ready, which
rise as the table gives. The dispatcher's intake credits restart at two per
thread.

Scan
----

In functional mode scan_en is held low. Shift mode is the operating condition
in which scan_en is high and ``clk`` runs at the 100 MHz shift clock. The scan
flip-flops then form eight chains from scan_in[i] to scan_out[i]. The chains
invert, because the scan flip-flop has only an inverted output. Until the
chains are stitched in the layout, scan_out is held low. The order of flops in
each chain is fixed by the layout and is listed in the build folder.

scan_en may rise at any time. Shift mode leaves every register, the register
files included, undefined, and rst_n must be asserted before functional mode
resumes. The sign-off of shift mode leaves scan_en free, so that its paths to
the scan flip-flops and clock gates are timed against the shift clock. You
will find its budget in the Carronade-TA integration notes, section "Port
budgets".
