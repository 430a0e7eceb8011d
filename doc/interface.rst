====================
Eunice-PME Interface
====================

1 Interfaces
============

Eunice-PME takes a packet stream on a 16-bit AXI4-Stream slave and reports
every pattern match as a 32-bit record on an AXI4-Stream master, both on clk at
1.0 GHz. A 520-bit bus from the parser to the flow engine passes through in
exactly two cycles. A 32-bit APB slave on its own clock, pclk at 100 MHz and
asynchronous to clk, loads the tables and reads the counters. The design behind
these ports is described in the Eunice-PME Specification.

2 Ports
=======

The ports of ``pme_top`` are listed below in their order in the module. The
external delay is the budget outside the block, from the mean clock arrival at
its registers, and applies to both directions of an interface. Inputs are
driven by BUFx4_ASAP7_75t_R and outputs are loaded with 10 fF.

=================  ===  =====  =========  =====  ================================
Port               Dir  Width  Clock      Edge   External delay
=================  ===  =====  =========  =====  ================================
``clk``            in   1                 south  clock, 1.0 GHz
``rst_n``          in   1                 south  asynchronous
``pclk``           in   1                 north  clock, 100 MHz
``presetn``        in   1                 north  asynchronous
``test_mode``      in   1                 south  static (0 in func)
``scan_en``        in   1                 south  static (0 in func), 30% in shift
``scan_in``        in   30     clk, pclk  south  30% of the period
``scan_out``       out  30     clk, pclk  south  30% of the period
``s_axis_tdata``   in   16     clk        south  450 ps
``s_axis_tkeep``   in   2      clk        south  450 ps
``s_axis_tlast``   in   1      clk        south  450 ps
``s_axis_tvalid``  in   1      clk        south  450 ps
``s_axis_tready``  out  1      clk        south  450 ps
``m_axis_tdata``   out  32     clk        north  400 ps
``m_axis_tlast``   out  1      clk        north  400 ps
``m_axis_tvalid``  out  1      clk        north  400 ps
``m_axis_tready``  in   1      clk        north  400 ps
``pt_in_data``     in   512    clk        west   550 ps
``pt_in_side``     in   8      clk        west   550 ps
``pt_out_data``    out  512    clk        east   500 ps
``pt_out_side``    out  8      clk        east   500 ps
``apb_paddr``      in   12     pclk       north  4.0 ns
``apb_psel``       in   1      pclk       north  4.0 ns
``apb_penable``    in   1      pclk       north  4.0 ns
``apb_pwrite``     in   1      pclk       north  4.0 ns
``apb_pwdata``     in   32     pclk       north  4.0 ns
``apb_prdata``     out  32     pclk       north  4.0 ns
``apb_pready``     out  1      pclk       north  4.0 ns
``apb_pslverr``    out  1      pclk       north  4.0 ns
=================  ===  =====  =========  =====  ================================

There are 30 scan chains, fixed from the flop count of the first synthesis.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 28 are on clk
and chain 29 on pclk. In shift mode (test_mode and scan_en 1, both clocks at
100 MHz) each port has an external delay of 30% of its clock's period.

3 Packet stream
===============

Byte 0 of a beat (``s_axis_tdata[7:0]``) is the earlier byte in the stream and
byte 1 (``s_axis_tdata[15:8]``) the later. ``s_axis_tkeep`` is 2'b11 on every
beat but a tlast beat, which carries 2'b11 or 2'b01 (a one-byte last beat).
Other values are outside the protocol. The engine takes byte 0 of each beat,
ignores tkeep[0], and treats tkeep[1] = 0 as byte 1 absent. A packet is one
byte or more and ends with tlast. There is no tuser, tid or tdest.

``s_axis_tready`` is registered and does not depend on s_axis_tvalid in the
same cycle. It is low while CTRL.ENABLE is 0 and while the core is in reset,
and it may fall at any time to hold back the stream, for the reasons of the
Eunice-PME Specification, section 6.1. A stream can pause at any beat, inside a
packet or between packets.

Positions, steps and lengths are exact in packets of up to 65,535 bytes. In a
longer packet the end-of-packet record gives 65,535, and hits beyond byte
65,534 carry steps that are not specified.

4 Hit stream
============

4.1 Records
-----------

Each m_axis beat carries one record of 32 bits, and all its bytes are valid
(there is no tkeep). The kind is in bits [31:30]. The record kinds are listed
below.

=======  ==============  ============  =====================================================
[31:30]  Kind            m_axis_tlast  Fields
=======  ==============  ============  =====================================================
2'b00    end of packet   1             [29:16] = 0, [15:0] = packet length in bytes,
                                       saturating at 65,535
2'b01    one hit         0             [29:20] = index, [19:15] = step, [14:0] = 0
2'b10    two hits        0             [29:20] = index A, [19:15] = step A,
                                       [14:5] = index B, [4:0] = step B (from hit A)
2'b11    long step       0             [29:20] = index, [19:16] = 0, [15:0] = step
                                       (32 to 65,535)
=======  ==============  ============  =====================================================

4.2 Hits and steps
------------------

A hit reports a pattern whose last byte is at packet position p, where p is
the byte's position from the start of its packet (0 for the first byte). The
index is the pattern's index as loaded. Each hit carries its step from the
previous hit of the same packet, p minus the previous hit's position, where the
previous position is -1 at the start of the packet. The first hit of a packet
therefore has step p + 1, which is at least 4. Hits at one byte have step 0
after the first, and the receiver recovers each position as the previous
position plus the step.

4.3 Order and packing
---------------------

Each byte reports at most one hit, the longest loaded pattern that ends there.
Every shorter pattern that also ends there is a suffix of it, and is not
reported. The table builder lists, for each pattern, the loaded patterns that
are proper suffixes of it and the identical patterns loaded under another
index, so software recovers every match from the reported one. Of two
identical patterns, the one in the lower key group is reported. Hits are in
stream order, by packet and then by position, so the hit of byte 0 of a beat
comes before that of byte 1.

Hits are packed into records beat by beat, and a record never holds hits of two
beats. A beat has at most two hits. A first hit with a step above 31 goes alone
as kind 2'b11. Any other first hit is paired with the beat's second hit, if
there is one, as kind 2'b10, and otherwise goes alone as kind 2'b01. The
second hit of a beat has step 1, so it never needs a long step.

After the last hit of a packet comes exactly one end-of-packet record, with
m_axis_tlast 1, so every packet is closed on the hit stream whether or not it
had hits. m_axis_tlast is 1 on no other record.

The record stream depends only on the tables and the packet stream. It does not
depend on backpressure, on valid gaps or on when the banks grant, so a
testbench can compare it record by record with a reference model.

4.4 Backpressure
----------------

``m_axis_tvalid`` is registered, and once high it stays high with its record
unchanged until the record is taken, except that a core reset withdraws it.
m_axis_tready may be low for any length of time. Records of all kinds wait
and none is dropped. The ingress then fills and holds back the packet stream
(Eunice-PME Specification, section 6.1).

5 Pass-through bus
==================

``pt_out_data`` and ``pt_out_side`` are ``pt_in_data`` and ``pt_in_side``
delayed by exactly two clk cycles, through two register ranks with no logic
between them. The data ranks have no reset and keep flowing through a core
reset. The sideband ranks are cleared by the core reset, so ``pt_out_side`` is
0 from the first clk edge in reset until two edges after the core leaves
reset. presetn does not affect the bus.

6 Registers
===========

6.1 APB access
--------------

The slave follows APB3 with pready and pslverr, and without pprot or pstrb, so
a write sets the whole register. Registers are 32-bit words, and
``apb_paddr[1:0]`` is ignored. Local registers (ID and TBL_DATA0 to 7), reads
of TBL_CMD and all errors for an unmapped offset or a write to a read-only
register complete with no wait state. Reads and writes of CTRL and HASH_MIX,
reads of STATUS and the counters, and writes of TBL_CMD cross to clk and hold
pready low for a number of wait states that is not specified. A CLEAR holds
it for about 256 clk cycles more. apb_prdata is significant only on a read
that completes without error. psel must stay low while presetn is low.

6.2 Register map
----------------

The registers are listed below. Bits not named read 0, and writes to them are
ignored.

==========  ==============  ====  ===========  ===========================================
Offset      Name            Acc.  Reset        Fields
==========  ==============  ====  ===========  ===========================================
0x000       ID              RO    0x504D4501   constant
0x004       CTRL            RW    0 (rst_n)    [0] ENABLE, [1] CLEAR_COUNTERS (write 1 to
                                               clear the counters, reads 0)
0x008       STATUS          RO    0x1 (rst_n)  [0] IDLE, [1] ENABLE
0x00C       TBL_CMD         WO                 [31] WRITE (1) or READ (0), [29:28] TABLE
                                               (0 displacement, 1 key, 2 pattern,
                                               3 CLEAR), [9:0] ADDRESS, reads 0
0x010       HASH_MIX        RW    0 (rst_n)    [2g+1:2g] SLOT_MIX of key group g (g = 0
                                               to 3), section 7.4
0x020 + 4n  TBL_DATAn       RW    0 (presetn)  staging word n (n = 0 to 7), row bits
                                               32n+31:32n
0x040       CNT_BYTES       RO    0 (rst_n)    bytes accepted
0x044       CNT_PACKETS     RO    0 (rst_n)    end-of-packet records taken
0x048       CNT_HITS        RO    0 (rst_n)    hits taken
0x04C       CNT_CANDIDATES  RO    0 (rst_n)    candidate queue entries written
==========  ==============  ====  ===========  ===========================================

Every other offset is unmapped. An access to an unmapped offset, a write to ID,
STATUS or a counter, and a refused table command or HASH_MIX write (section
7.5) end with PSLVERR and change nothing.

6.3 Control, status and counters
--------------------------------

CTRL.ENABLE lets the ingress accept beats. Clearing it stops acceptance at a
beat boundary, and beats already accepted are processed to the end, with their
hits and end-of-packet records. A packet cut by ENABLE keeps its position and
continues when ENABLE is set again.

STATUS.IDLE is 1 when no accepted beat is still in the engine, that is, when
all records of the accepted beats have been taken on m_axis. STATUS.ENABLE
echoes CTRL.ENABLE.

The counters are 32 bits and wrap. CNT_BYTES counts the bytes present in
accepted beats (two a beat, one for a one-byte last beat). CNT_PACKETS counts
end-of-packet records and CNT_HITS counts hits (one or two a record) as m_axis
takes them. CNT_CANDIDATES counts the entries written into the candidate
queues, where one entry for both offsets of a group counts once. The counters
are cleared by rst_n and by a CTRL write with CLEAR_COUNTERS set.

7 Table access
==============

7.1 Commands
------------

A table command is a write to TBL_CMD. A write command takes its row from
TBL_DATA0 to 7, and a read command puts the row into TBL_DATA. The address
field and the data layout of each table are listed below.

==============  ========================  ==================================================
TABLE           ADDRESS                   Row in TBL_DATA
==============  ========================  ==================================================
0 displacement  [7:6] group, [5:0]        DATA0[20:0] = {sel[4:0], d1[7:0], d0[7:0]},
                bucket ([9:8] ignored)    sel[4] = bucket used, DATA0[31:21] ignored
1 key           [9:8] group, [7:0] slot   DATA0 = {valid, length - 1 [4:0], index[9:0],
                                          fingerprint[15:0]}
2 pattern       [9:0] index               DATA0 to DATA7, the pattern right-aligned, its
                                          last byte in DATA0[7:0], byte k from its end in
                                          bits [8k+7:8k] of the row, 0 above its length
3 CLEAR         ignored                   none, bit 31 ignored
==============  ========================  ==================================================

A displacement or key write updates both offsets' copies of that group's table
in the same clk cycle. CLEAR writes 0 to every row of all 16 displacement and
key tables, so that no bucket yields a candidate. The pattern banks are not
cleared, and they keep their contents through both resets. No table is
initialized at power-up, so CLEAR comes before the first load.

7.2 Readback
------------

A read command takes the row from the offset 0 copy. A displacement or key read
loads TBL_DATA0, with the displacement's bits 31:21 as 0, and leaves DATA1 to
DATA7 unchanged. A pattern read loads DATA0 to DATA7 two clk cycles after the
verify lane has taken the row from its bank. A pattern row that was never
written reads as unknown.

7.3 Load sequence
-----------------

A signature set is loaded with the following sequence:

1. Write CTRL = 0, then read STATUS until IDLE is 1.
2. Write TBL_CMD = 0x3000_0000 (CLEAR), then HASH_MIX with the builder's
   SLOT_MIX values.
3. For each used displacement row, write TBL_DATA0, then
   TBL_CMD = 0x8000_0000 | group << 6 | bucket.
4. For each valid key row, write TBL_DATA0, then
   TBL_CMD = 0x9000_0000 | group << 8 | slot.
5. For each pattern, write TBL_DATA0 to 7, then
   TBL_CMD = 0xA000_0000 | index.
6. Write CTRL = 1.

TBL_DATA keeps its contents between commands, so a word that already holds the
right value need not be written again. Because the sequence begins with CLEAR,
it can be restarted from its first write at any time and gives the same tables.

7.4 Loadability
---------------

A signature set can be loaded only when every pattern fits a key group under
these rules (R8):

- A pattern is 4 to 32 bytes long and has an index of 0 to 1,023, chosen by
  the user. Index bits [9:8] select its pattern bank.
- A pattern of n bytes can go in group g (key length 4, 8, 12 or 16) when
  4(g + 1) <= n. Its key is its last 4(g + 1) bytes.
- The keys in one group must differ. Two different keys with the same 30-bit
  hash also count as equal.
- A group holds at most 256 patterns.

So at most 256 patterns can be shorter than 8 bytes, 512 shorter than 12 and
768 shorter than 16. Patterns shorter than 8 bytes that end in the same 4 bytes
cannot be loaded together, for example "passwd" and "/passwd" (key "sswd"), or
".exe", "cmd.exe" and "ftp.exe" (key ".exe"). The table builder
(``model/pme_tables.py``) moves patterns between groups to find a placement,
and when none exists it rejects the set and names each pattern that could not
be placed, with the key and pattern that block it.

Within a group, three keys with the same bucket and slot hash cannot all be
given distinct slots by one displacement word, which happens in about 1% of
full groups. HASH_MIX therefore lets each group XOR neither, either or both
fingerprint bytes into its slot hash. With h the 30-bit hash of the
Eunice-PME Specification, section 3.3, the key table row before correction
is h[13:6] ^ (SLOT_MIX[0] ? h[21:14] : 0) ^ (SLOT_MIX[1] ? h[29:22] : 0), at
both offsets. The builder takes, for each group, the first of the values 0 to
3 with which every bucket is placed, and rejects the set only when none
serves. A core reset clears HASH_MIX, so a set loaded with a nonzero value
is loaded again after one.

Patterns in one bank share one bank read a cycle, so the user spreads patterns
that match often over the four banks.

7.5 Refused commands
--------------------

A table command or a write to HASH_MIX ends with PSLVERR and changes nothing,
TBL_DATA included, when CTRL.ENABLE is 1, when STATUS.IDLE is 0, or when the
core is in reset. A
command cut by a core reset also ends with PSLVERR and may or may not have
taken effect (section 10).

8 Latency and throughput
========================

Latency is counted in clk cycles from the edge that accepts a beat
(s_axis_tvalid and s_axis_tready high) to the edge that transfers a record
(m_axis_tvalid and m_axis_tready high). Counted this way the pass-through bus
takes exactly 2 cycles. The limit for a hit is 16 cycles without bank
contention.

With m_axis_tready high, no bank contention and no record of an earlier beat
waiting, a beat's first record is transferred 13 cycles after the beat and a
second one, for a long first step, after 14. The end-of-packet record of a
beat without hits is transferred after 13 cycles, and that of a beat with
hits right after its last hit record. A beat gives at most two hits, which
fit one record unless the first step is long, so the hit stream keeps up with
one beat a cycle and records of earlier beats do not pile up. The worst case
measured is 13 cycles (Eunice-PME Specification, section 9.1).

With m_axis_tready high the engine accepts one beat a cycle, 2,000 bytes per
kcycle, as long as all of the following hold on average:

- no bank receives more than one candidate a beat,
- the hits of a beat and its packet's end-of-packet record need at most one
  record a beat,
- packets are two beats (3 bytes) or longer.

This condition is narrower than the requirement, which keeps 2 bytes per
cycle unless most lookups pass their fingerprint. The rate falls as soon as
one bank receives two candidates in a beat, although fewer than half of the
lookups pass: two candidates a beat on each of two banks (four of the eight
lookups) give 0.5 beats a cycle, 1,000 bytes per kcycle, and three on one
bank (three of eight) give 0.333 beats a cycle, 667 bytes per kcycle. The
design's README lists this as a miss.

Otherwise the slowest of these sets the rate. A beat takes as many cycles as
the largest number of candidates for one bank, so the floor, with all eight
lookups of every beat on one bank, is 250 bytes per kcycle. Back-to-back packets
of one beat run at 8 beats in 14 cycles, 57% of the full rate, because each
holds an end-of-packet entry from its acceptance to its release. The measured
figures are recorded with the runs named in the Eunice-PME Specification,
section 9.11.

9 Resets
========

The state each reset clears is listed in the Eunice-PME Specification, section
7.2. At the ports the resets behave as follows.

Each reset is asserted asynchronously and reaches the logic through a
synchronizer and two more flops of its clock, so the logic enters and leaves
reset at clock edges. Below, edge k is the first rising edge of the reset's
clock after the reset port falls.

When rst_n falls, transfers on s_axis and m_axis may still complete at edges k
and k + 1, and their content is then lost with the rest of the core's state.
s_axis_tready and m_axis_tvalid are low after edge k + 1, so no transfer
completes at edge k + 2 or later, and the core is reset at edge k + 2. Records
not yet taken are lost, and a packet cut by the reset gets no end-of-packet
record. The core leaves reset four clk edges after rst_n rises, with
CTRL.ENABLE 0 and HASH_MIX 0, so s_axis_tready stays low until CTRL.ENABLE
is written 1. The next beat starts a new packet.

The APB slave sees the core reset through a ready level of the core, which
falls with the core reset at edge k + 2. It rises again once the core is out
of reset and has seen the request low and the slave's view of the level low,
so the core and the slave see every core reset, however short, as one event.
The slave samples the level through two pclk flops, so its view falls at the
second or third pclk edge after rst_n falls. While the view is low, local
registers work normally, each access to a core register completes at once
with PSLVERR, and an access in progress ends with PSLVERR. A core access that
ends before the view falls completes normally. A core access whose request
was raised while the view was still high but the core was already in reset is
not performed. It holds pready low until the view falls and then ends with
PSLVERR. After a reset the view rises by the third pclk edge after rst_n
rises, or by the fifth after a pulse shorter than a pclk period. A core
access that begins within five pclk edges after rst_n rises may therefore
still end with PSLVERR (six at clk rates below 1.0 GHz), and later ones
complete normally. An access that completes without error was performed and
carries its own response.

psel is low while presetn is low (section 6.1), so no transfer completes
after presetn falls. apb_pready is low after edge k + 1, and the slave and
TBL_DATA are reset at edge k + 2. Traffic, CTRL, HASH_MIX, the counters and
the tables are unaffected. After presetn rises, pready stays low for four pclk
edges, so an access started in the first pclk cycle waits and then completes. TBL_DATA
reads 0. A core access waits until any handshake left from before the reset
has ended.

10 Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is listed
below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Table command or HASH_MIX write and traffic
     - Never meet. A command or write is refused unless ENABLE is 0 and IDLE
       is 1, and tready is low while ENABLE is 0. APB is serial, so ENABLE
       cannot be set while a command runs. A packet cut by clearing ENABLE
       resumes with its history and byte count when ENABLE is set again.
   * - Two matches at one byte
     - Only the longer pattern is reported (section 4.3). Of two identical
       patterns under different indices, the one in the lower key group is
       reported.
   * - Both offsets on one pattern row
     - When both bytes of a beat give one pattern in one group, one queue
       entry and one bank read serve both offsets. Two hits are reported,
       byte 0 first, unless a longer pattern ends at either byte, and
       CNT_CANDIDATES counts one.
   * - Several candidates of one beat on one bank
     - Granted in any order. The record order does not depend on it.
   * - Core reset and an APB access
     - Core register accesses end with PSLVERR from the second or third pclk
       edge after rst_n falls until up to five pclk edges after it rises
       (section 9). A command cut may or may not have taken effect. A displacement or key write changes both copies or
       neither, a pattern write changes the whole row or nothing, and a CLEAR
       may leave some rows cleared. Local registers are unaffected.
   * - presetn and a command in flight
     - A command whose request was raised (at the pclk edge ending the setup
       phase) completes in the core with the data staged before the reset.
       Its APB transfer is lost and a read's data is discarded. A command
       whose setup phase had not ended has no effect.
   * - presetn and traffic
     - Traffic is unaffected.
   * - CTRL write and traffic
     - No beat is accepted after a write that clears ENABLE has completed.
       Beats accepted before it are processed to the end. After a write that
       sets ENABLE, acceptance resumes within a few cycles.
   * - CLEAR_COUNTERS and counting
     - The counters restart from 0 in the clk cycle in which the write
       arrives. An event within two cycles of it may or may not be counted.
   * - Counter read and counting
     - The value is the count in one clk cycle between the start and the end
       of the access, with all 32 bits from that cycle. Events during the
       access may or may not be included.
   * - m_axis backpressure and end-of-packet records
     - End-of-packet records wait like hit records, in order and never
       dropped. The ingress stops when the end-of-packet FIFO of eight
       entries has no room for the beats in flight, and 126 beats after the
       oldest hit or end-of-packet entry not yet released (Eunice-PME
       Specification, section 6.1, rule 6). Hits and records already
       released leave first, so they no longer hold the ingress back.
   * - Core reset and m_axis backpressure
     - A record on offer is withdrawn and lost.
   * - STATUS read and the pipeline draining
     - IDLE is 1 only after the last record has been taken. The order of a
       read against the final transfer is free.
