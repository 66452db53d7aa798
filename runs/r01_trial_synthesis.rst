r01 trial synthesis
===================

The first synthesis of the full-size RTL (commit 57d5c78, GATHER_BYTES = 32)
was run with the project's ORFS settings (flat, slow-corner libraries, LVT,
RVT and SLVT allowed), and once more with ``SYNTH_HIERARCHICAL=1`` to count the
cells of each unit. The flat netlist has 73,387 cells, of which 7,545 are
flip-flops and 9,700 are buffers that synthesis added, against the plan's
estimate of 51,500 cells and 6,500 flip-flops. A third run with ABC in place
of ``-noabc`` gave 73,555 cells, so the count follows the RTL and not the
mapping script.

Cells by unit
-------------

The hierarchical run counts some cells twice across module boundaries, so its
total (80,647) is above the flat one.

=======================  ============  ==============  ===========================
Unit                     Plan          Synthesised     Cause of the difference
=======================  ============  ==============  ===========================
byte crossbar            16,000        29,320          indexed part-select became a
                                                       barrel shifter
byte selects             (decoder)     3,333
banks, merge, thread     11,000        19,400          two multiplexers per bit in
multiplexers                                           each bank's write data
write buffer, return     5,000         12,600
buffer, scheduler,
write ports
scoreboard               6,000         6,303
intake                   2,500         3,694
arbiter, issue,          4,000         4,705
operand output
=======================  ============  ==============  ===========================

Report lines (flat run)::

    73387 2.97E+04 cells
     7545  2.2E+03   DFFHQNx1_ASAP7_75t_L
       26    6.823   ICGx1_ASAP7_75t_R
       14 2.12E+04   fakeram7_64x256

Decision
--------

The crossbar was rewritten as a decoded one-hot select feeding an AND-OR tree
per output bit, and each bank's write data as one three-term AND-OR per bit
with the dword takes worked out once per bank. GATHER_BYTES stays at 32. At 16
a full source takes two beats, which halves the stated gather throughput of one
source per clock, and the second source would leave in cycle 8 against the
latency limit of 7 unless the first crossbar pass were taken straight off the
thread multiplexer. The crossbar is a third of the estimate, so halving it
would move the total by about 5,000 cells, which does not justify losing the
throughput target. The count after the rewrite is in the run table.

After the rewrite
-----------------

A hierarchical synthesis of commit 8edfaed, which also carries the timing
changes of run r02, gave these counts (own cells of each module). The flat
netlist of run r03 has 57,296 cells, 7,554 flip-flops and 8,137 buffers.

=======================================  ===========
Module                                   Cells
=======================================  ===========
gather (window, select registers,        20,326
crossbar)
byte_select                              3,393
scoreboard                               6,814
write_buffer (writeback, 8 entries)      4,834
bus_scheduler (writeback bus)            4,511
bus_scheduler (message-return bus)       1,227
write_buffer (message return, 2)         1,215
intake with two source_span decoders     3,694 + 552 + 498
arbiter                                  2,965
thread_mux, even and odd                 1,220 x 2
regfile_bank                             385 x 14
operand_out                              1,062
issue                                    856
writeback_port, return_port              666 + 561
=======================================  ===========
