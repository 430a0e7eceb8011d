========================
Eunice-PME Specification
========================

1 Design
========

Eunice-PME is a perfect-hash multi-string match engine in ASAP7 at 1.0 GHz.
It scans a packet stream of 2 bytes a cycle for up to 1,024 patterns of 4 to
32 bytes and reports the longest match at every byte, in stream order, on a
32-bit hit stream. A
520-bit bus from the parser to the flow engine crosses the block with a fixed
latency of two cycles. The block is one flat level, ``pme``, with top module
``pme_top`` and 20 SRAM macros. Its first synthesis gave 57,241 cells.

A match is found in two steps. Hashing proposes at most one candidate for each
end byte and key length, and a verify lane compares that candidate byte by byte
against the stream history. Patterns are split by length into four key groups,
hashed on their last 4, 8, 12 or 16 bytes. This is the length-grouped split of
"Parallel Combining Different Approaches To Multi-Pattern Matching For
FPGA-Based Security Systems" (sections IV and V). The window fan-out and the
compare reduction are the pipelined trees of the same paper, section IV.F.

The block is kept flat because the expected 65,000 cells route in one run, no
unit repeats at a size worth hardening, and the pass-through bus crosses the
whole block anyway.

Ports, registers, the hit record and table access are specified in the
Eunice-PME Interface.

The RTL is frozen at commit 4e0fb96. Any later change to it needs a reason
from a report, a review or a failing test.

2 Units
=======

The units are listed below in data-flow order. Lookup n = 2g + o serves key
group g (0 to 3) at byte offset o (0 or 1).

================  ==================================  =====  ================================================
Unit              Module                              Count  Function
================  ==================================  =====  ================================================
Ingress           ``pme_ingress``                     1      AXI4-Stream slave, 64-byte history, tags,
                                                             packet positions, accept rules
Fan-out           ``pme_fanout``                      1      registered key copies for the hashers, one
                                                             history copy for each lane channel
Hasher            ``pme_hasher``                      8      linear XOR hash of the key, one stage
Lookup            ``pme_lookup``                      8      displacement read, slot correction, key read,
                                                             candidate check, offset merge
Candidate queue   ``pme_cand_queue``                  8      16-entry FIFO for each lookup, in tag order
Bank arbiter      ``pme_bank_arbiter``                4      oldest-first grant and steering in one cycle
Verify lane       ``pme_verify_lane``                 4      pattern read, window slice, two comparators
Watermark         ``pme_watermark``                   1      age order of the queue heads, oldest
                                                             pending tag, queue room
Merge             ``pme_merge``                       1      hit FIFOs, end-of-packet FIFO, release,
                                                             record packing, AXI4-Stream master
Pass-through      ``pme_passthrough``                 1      two register ranks of 520 bits
Registers         ``pme_apb``, ``pme_regs``           1      APB slave on pclk, crossing, control, table
                                                             commands, counters
Wrappers          ``pme_sram_*``,                            macros, ICG cells, synchronizers
                  ``pme_clock_gate``, ``pme_sync``,
                  ``pme_reset_sync``
================  ==================================  =====  ================================================

KEY_GROUPS is the sizing parameter, with key length L = 4(g + 1) bytes for
g = 0 to KEY_GROUPS - 1. It stays 4 (R9). Three groups give 768 key slots for
1,024 patterns. Five groups give 10 lookups a beat, and with all of them on one
bank a beat takes 10 cycles, which is 200 bytes per kcycle against the floor of
250. Four is the only count that meets both. The first synthesis was made with
four groups, and its counts are recorded against that value in section 9.9.

3 Data path
===========

3.1 Positions and tags
----------------------

A beat carries two bytes. Byte 0 (``s_axis_tdata[7:0]``, offset 0) is the
earlier in the stream, byte 1 (``s_axis_tdata[15:8]``, offset 1) the later.
Every accepted beat gets an 8-bit tag, one more than the previous beat's. Tags
are used for ordering only, and a is older than b when b - a (mod 256) is 1 to
127.

The packet beat number pbeat counts beats from the start of the packet and
saturates at 32,767. The packet position of a byte is p = 2 pbeat + offset, and
the bytes seen at that byte are p + 1. tlast ends a packet, and the next beat
starts a new one at pbeat 0.

3.2 Pipeline
------------

The pipeline is listed below by clock edge, where edge 0 is the edge that
accepts the beat. The edges are those of the RTL.

====  ==========================================================  ==============
Edge  Work                                                        Place
====  ==========================================================  ==============
0     beat registered at the s_axis interface                     south middle
1     history shift, tag, packet position, lookup enables         south middle
2     fan-out copies for the hashers and the lane channels        south
3     XOR trees registered                                        south
4     displacement macro read (address is the bucket)             south
5     slot correction, key macro read                             south
6     candidate check and offset merge from the key macro         south
      output, candidate and end of packet registered
7     candidate written into its queue, end of packet into its    middle
      FIFO
8     grant and steering (in cycle 7), pattern bank read          middle, banks
9     pattern row compared byte by byte as it leaves the macro,   lane channel
      match bits registered
10    match bits reduced under the length mask, hit written into  lane, middle
      its FIFO
11    release of the beat past the watermark, longest hit of      middle
      each byte selected
12    packing into the m_axis register                            middle
13    first record of the beat taken by m_axis                    north
====  ==========================================================  ==============

Edges 1 to 7 do not stall, and all holding is done at the ingress (section 6.1).
The displacement word drives the key macro address in the cycle after its read,
and the key word is checked in the cycle after the key read, both straight from
the macro output, so neither word is registered. A stage that can stall keeps a
registered copy of any macro output that it uses.

3.3 Hash
--------

The hash of group g is linear over GF(2). The key of end byte e is the L bytes
ending at e, with k[0] the byte at e (the newest), k[1] the byte at e - 1, and
so on to k[L - 1]. Input bit i (0 to 8L - 1) is bit i mod 8 of k[i / 8]. The
30-bit hash h is the XOR of column(g, i) over the input bits i that are 1.
Column is the constant function below (32-bit unsigned arithmetic, wrapping).
It is ``pme_pkg::hash_column`` in the RTL, and the model computes the same
values bit for bit.

.. code-block:: systemverilog

   function automatic logic [29:0] hash_column(input int unsigned group, input int unsigned bit_index);
     logic [31:0] x;
     x = 32'h9E3779B9 ^ (32'(group) * 32'h85EBCA6B) ^ (32'(bit_index + 1) * 32'hC2B2AE35);
     for (int round = 0; round < 3; round++) begin
       x = x ^ (x << 13);
       x = x ^ (x >> 17);
       x = x ^ (x << 5);
     end
     return x[29:0];
   endfunction

The hash is split into three fields, as follows.

===========  =========  ====================================================
Field        Bits       Use
===========  =========  ====================================================
bucket       h[5:0]     displacement table row
slot hash    h[13:6]    key table row before correction, mixed by SLOT_MIX
fingerprint  h[29:14]   compared with the key word, selects d0 or d1
===========  =========  ====================================================

Each output bit is the XOR of about half the 8L key bits, up to 128 for group
3, which is about six XOR2 levels in the one stage ending at edge 3.

The slot hash of group g is mixed with the fingerprint as HASH_MIX.SLOT_MIX of
that group sets: h[13:6] ^ (SLOT_MIX[0] ? h[21:14] : 0) ^ (SLOT_MIX[1] ?
h[29:22] : 0). Three keys with one bucket and one slot hash can never be given
three slots by one displacement word, and a different mix separates them
(R16). The mix is applied in the lookup while the displacement macro is read,
so the slot correction path from the macro output is unchanged.

3.4 Lookup and candidate
------------------------

Lookup (g, o) is made only when the bytes seen at its end byte are at least L
and that byte is present (tkeep). The bucket reads the displacement word. When
its bit sel[4] is 0 the lookup yields nothing. Otherwise the slot is the mixed
slot hash XOR d1 when fingerprint bit sel[3:0] is 1, and XOR d0 when it is 0. The key
word at that slot gives a candidate when its valid bit is 1, its fingerprint
equals the hash fingerprint and its length is at most the bytes seen. So a
lookup yields at most one candidate, and no candidate spans two packets.

When lookups (g, 0) and (g, 1) of one beat give the same pattern index, one
entry with mask 2'b11 goes into queue (g, 0) and queue (g, 1) gets nothing.
Otherwise entries from (g, 0) carry mask 2'b01 and those from (g, 1) mask
2'b10. A run of one byte value then costs one bank read a beat, not two (R7).

A queue entry holds the fields below, 40 bits in all.

================  =====  ==================================================
Field             Bits   Meaning
================  =====  ==================================================
index             10     pattern index, bank = index[9:8], row = index[7:0]
mask              2      offsets to compare (bit 0 offset 0, bit 1 offset 1)
length_minus_1    5      pattern length - 1
tag               8      beat tag
pbeat             15     packet beat number
================  =====  ==================================================

3.5 Verify
----------

Lane k serves bank k and sits in the channel that the pins of its bank face.
It registers the granted entry at the edge of the bank read (edge 8) and
compares the pattern row as it leaves the macro, in the cycle before edge 9.
The window comes from its channel's history copy, one copy for lanes 0 and 1
and one for lanes 2 and 3. A copy is the live history one cycle later, so it
lags the newest accepted beat by at most two beats. Copy byte 0 is the newest
byte (byte 1 of the copy's newest beat). With d = copy tag - candidate tag (mod
256), byte k from the end of the pattern at offset o is copy byte 2d + 1 - o +
k, for d from 0 to 15 (section 9.3).

At edge 8 the lane registers the bits in which the candidate tag and the tag
that the copy holds after that edge differ, and the bits that start a borrow,
so the shifter selects from flops and a short borrow chain rather than from a
subtract. The shifter moves the copy by 2, 4 and 8 bytes for the low three
bits of d. Each pattern byte is then compared at two positions, 16 bytes
apart, for each alignment that the mask enables, and one match bit per byte
and position is registered at edge 9. At edge 10 the bits of the position
that bit 3 of d selects are reduced over pattern bytes 0 to length - 1. A hit
carries the index, length, tag, pbeat and the hit mask, which is a subset of
the entry's mask. A compare that fails writes nothing but frees the hit FIFO
entry reserved at its grant.

4 Memories and encodings
========================

4.1 Macros
----------

All macros are the kit's single-port fakeram7 views, listed below. All pins are
on the west edge on M4, and M1 to M4 are blocked over the macro. The views are
typical-only, so macro timing figures are estimates and carry a 10% derate.

====================  =====  ==================================  ===============
Macro                 Count  Use                                 Size (um)
====================  =====  ==================================  ===============
fakeram7_64x21        8      displacement table of each lookup   5.51 x 11.20
fakeram7_256x32       8      key table of each lookup            8.36 x 42.00
fakeram7_256x256      4      pattern bank                        33.25 x 84.00
====================  =====  ==================================  ===============

A macro's read data is valid only in the cycle after a read with ``ce_in``
high, and the kit's model drives X otherwise. No logic samples a macro output
in any later cycle.

4.2 Words
---------

The three table words are encoded as follows.

=============  ========================================================================
Word           Encoding
=============  ========================================================================
displacement   d0 = [7:0], d1 = [15:8], sel = [20:16] (sel[4] = bucket used)
key            valid = [31], length_minus_1 = [30:26], index = [25:16],
               fingerprint = [15:0]
pattern row    the pattern right-aligned, byte k from its end in [8k+7:8k], bytes above
               the length written as 0 and never compared
=============  ========================================================================

Both offsets of a group look up the same signature set, so each group has two
copies of its displacement and key tables. One command writes both copies in
the same clk cycle, so no reset can leave them different. Readback is from the
offset 0 copy.

4.3 Access
----------

Tables are written and read from APB only while CTRL.ENABLE is 0 and the
engine is idle, so table access cannot meet traffic. A command at any other
time completes with PSLVERR and changes nothing. CLEAR writes 0 to 256
consecutive addresses of all 16 displacement and key macros in 256 cycles,
which covers each displacement row four times. Pattern banks are not
cleared. A pattern command ends one cycle after its bank arbiter raises
table_done. A pattern read captures the row two cycles after the verify lanes
load it, because the row select across the four lanes is a two-cycle path
with a multicycle exception of 2. An assertion in ``pme_regs`` checks that the
row is unchanged in the cycle before the capture. The commands are specified
in the Eunice-PME Interface, section 7.

5 Table builder
===============

The table builder (``model/pme_tables.py``) turns a signature set into the
table image and the APB write sequence that loads it. The set is loadable under
the rule given to the user in the Eunice-PME Interface, section 7.4. The
builder works as follows:

- Each pattern comes with its index, so the caller chooses its bank.
- Each pattern may take the key of any group whose key length is at most its
  length. Keys within a group are told apart by their 30-bit hash, so two keys
  with one hash count as one key.
- Patterns are placed in groups by a maximum matching from pattern to key to
  group, with at most 256 patterns a group. Augmenting paths move placed
  patterns between groups, so a placement is found whenever one exists. Longer
  keys are offered first.
- When no placement exists, the set is rejected, and each pattern that could
  not be placed is named with the key and pattern that block it.
- Within a group, buckets are placed in order of size, largest first. For each
  bucket the builder searches sel[3:0], d0 and d1 so that its keys land in
  distinct free slots. An empty bucket keeps sel[4] = 0. The search is made
  with SLOT_MIX 0, 1, 2 and 3 in turn, and the first value with which every
  bucket is placed is kept. A group for which no displacement is found in 64
  orderings under any of them is rejected.
- For each pattern the builder lists the loaded patterns that are proper
  suffixes of it and the identical patterns under other indices, which
  software uses to recover every match from the longest one reported.
- The writes follow the load sequence of the Eunice-PME Interface, section
  7.3, with HASH_MIX after CLEAR, only nonzero displacement rows and valid
  key rows.

6 Flow control and ordering
===========================

6.1 Accept rules
----------------

s_axis_tready is decided one cycle ahead, registered, and ANDed with the staged
core reset. A beat is accepted only when all of the following
hold. The limits are the constants AGE_LIMIT, BACKLOG_LIMIT and WRAP_LIMIT of
``pme_pkg``.

====  ================  =================================================================
Rule  Name              Condition
====  ================  =================================================================
1     enable            CTRL.ENABLE is 1 and the core is out of reset
2     queue room        each candidate queue has a free entry for each beat in stages
                        0 to 7, the beat at the coming edge and the admitted beat
3     age (R1)          the admitted beat's tag is at most AGE_LIMIT = 15 beats after
                        the oldest pending candidate, which is the oldest queue head
                        or, when older, the oldest beat not yet in the queues
                        (section 9.3)
4     end of packet     the end-of-packet FIFO has a free entry for each tlast beat in
      (R3)              stages 0 to 7, the beat at the coming edge and the admitted
                        beat (section 9.5)
5     merge backlog     at most BACKLOG_LIMIT = 12 items wait in the merge
      (R6)              (section 9.6)
6     tag span (R3)     the admitted beat's tag is at most WRAP_LIMIT = 126 beats
                        after the oldest unreleased hit or end-of-packet entry and
                        after W (section 9.7)
====  ================  =================================================================

The back end's status is registered. A decision made in the cycle after edge E
is loaded into the ready register at edge E + 1 and admits a beat at edge
E + 2. It sees the queues and the end-of-packet FIFO as they were after edge
E - 1, and the merge backlog after edge E - 2. The beats accepted at edges
E - 7 to E, which are in stages 0 to 7, have not yet written their candidates
and end-of-packet entries into that state, so rules 2 and 4 count them. The
decision is made before the beat at the coming edge and the admitted beat are
seen, so both count as tlast beats.

The rules only stop the ingress, and nothing in the back end waits on the
ingress. When the banks are the bottleneck, the ingress gives way and the hit
latency and ordering are kept. When the hit stream is the bottleneck, rule 5
limits the records waiting in the merge, but it cannot see the hits of beats
already in flight, and hit latency grows (section 9.1).

6.2 Queues and bank grant
-------------------------

Each lookup has a candidate queue of 16 entries, placed beside the arbiters
and written in tag order. Each bank has an arbiter that grants, in one cycle,
the oldest of the queue heads that target its bank and whose lookup's hit FIFO
has a free entry, counting grants in flight. Equal tags go to the lower lookup
number. The grant drives the bank's row address through the steering
multiplexer in the same cycle, so a candidate written at edge 7 can be granted
in cycle 7 and read at edge 8. Each queue leaves in order and all lanes have
the same latency, so each hit FIFO receives its hits in tag order.

6.3 Watermark and release
-------------------------

The watermark W is a conservative bound, such that every candidate still
pending when the merge uses W has a tag no older than W. ``pme_watermark``
forms it as the older of the front end's watermark, which covers the beats not
yet in the queues, and the oldest queue head. Candidates in a lane are left
out, because the merge uses W two edges after it is formed, when their hits
are already in the hit FIFOs. W only moves forward, and it may be a few cycles
stale, which delays a release but never misorders one. When nothing is pending
it equals the next tag to be assigned. The same value is the oldest pending
candidate of rule 3 in section 6.1.

The release pointer R is the oldest tag that has a hit at a hit FIFO head or an
entry at the end-of-packet FIFO head. The merge releases beat R only when R is
older than W. All its hits are then at the FIFO heads, at most one a FIFO, and
a mask 2'b11 entry in FIFO (g, 0) supplies both offsets. For each offset only
the hit of the longest pattern is kept, and of two equal lengths the one of
the lower group. The others are dropped (R15). The length order between the
heads is registered one cycle before the release, so the selection adds one
input to the release terms. The kept hits, offset 0 first, are packed by the
rule of the Eunice-PME Interface, section 4.3, followed by the end-of-packet
record when the beat ended a packet. R then moves to the oldest tag that still
holds anything, and not past W. Every packet is therefore closed on the hit
stream exactly once, after its hits.

6.4 Deadlock freedom
--------------------

The back end cannot deadlock, for the following reason. Take the oldest
pending candidate c, with tag t. If c is in a lane, it leaves in fixed time. If
c is at its queue head, the entries of its lookup's hit FIFO and the grants in
flight to that FIFO came from the same queue ahead of c, so their tags are
older than t, which W reaches within a few cycles. The merge can release all
of them, so while m_axis_tready is high that FIFO drains and c becomes
eligible. It is then the oldest eligible request at its bank, or ties with a
candidate of the same beat, so a candidate with tag t is granted. W therefore
advances, and with m_axis_tready high at least one candidate is verified in
every cycle in which one is pending. The accept rules only hold back new beats,
so they cannot close a cycle of waits.

6.5 Packet boundaries
---------------------

tlast resets pbeat after its beat. A lookup needs L bytes of the packet and a
candidate needs its length in bytes seen, so no match spans two packets.
History bytes are not cleared at a boundary, because candidates in flight still
read them.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

The two clocks are listed below.

=====  ==========  ===========  ===========  ===============================
Clock  Port        Functional   Scan shift   Domain
=====  ==========  ===========  ===========  ===============================
clk    ``clk``     1.0 GHz      100 MHz      all units but the APB slave
pclk   ``pclk``    100 MHz      100 MHz      APB slave, asynchronous to clk
=====  ==========  ===========  ===========  ===============================

clk may run at any rate up to 1.0 GHz that is at least three times that of
pclk, and pclk at up to 100 MHz, at any phase. Other rates are outside this
specification. The ratio is set by the pattern write of section 7.3, which
needs 6 core cycles within three pclk periods.

7.2 Resets
----------

Each domain has an active-low reset, ``rst_n`` for clk and ``presetn`` for
pclk. Each is asserted asynchronously into a two-stage reset synchronizer
(``pme_reset_sync``, two DFFASRHQNx1_ASAP7_75t_R cells), which catches even a
short pulse, and reaches the logic through two more plain flops of the same
clock. Assertion and release are therefore both synchronous to the logic
(R13). The core reset's second plain flop has one copy per unit (38: the
pass-through, ingress, fan-out, each hasher, lookup, candidate queue, bank
arbiter and verify lane, the watermark, the merge and the registers), each
a DFFHQNx1_ASAP7_75t_R cell instantiated in ``pme_reset_sync`` so that
synthesis cannot merge them; every copy holds the same value in every
cycle, and each drives only its own unit's registers, so no reset tree
crosses the die within one cycle. With edge k the first edge after the reset port falls, the staged
reset is low after edge k + 1 and the registers are reset at edge k + 2. The
logic leaves reset four edges after the port rises. The APB slave sees the
core reset only through the core's ready level (section 7.3), so a 3 ns
pulse between pclk edges is seen by both sides as one reset (R5).

Registers use a synchronous reset, because the kit's scan flops have no
asynchronous reset. The reset is ORed into the enable of every clock gate whose
register group has a reset, so a gated register is reset even while its enable
is low (R4). Datapath registers qualified by a valid bit have no reset.
s_axis_tready, m_axis_tvalid and apb_pready are ANDed with the staged reset of
their domain, so they are low from just after edge k + 1 and no port
transfers at an edge that resets the logic behind it. A transfer at edge k or
k + 1 completes, and its content is lost with the rest of the state (R4). In
test mode the staged reset follows the reset port directly.

What each reset alone does is listed below. Everything not listed keeps its
state.

================================  ============================================  ==========================
State                             rst_n alone                                   presetn alone
================================  ============================================  ==========================
s_axis_tready, m_axis_tvalid      0 after edge k + 1, an offered record is      unchanged
                                  lost
apb_pready                        unchanged, core accesses end with PSLVERR     0 after edge k + 1
stage valids, queues, arbiters,   cleared                                       unchanged
lanes, hit and end-of-packet
FIFOs, merge
packet state and tag counter      cleared, the next beat starts a packet        unchanged
                                  with tag 0
history bytes                     kept, unused (bytes seen restart)             unchanged
CTRL.ENABLE, HASH_MIX             0                                             unchanged
counters                          0                                             unchanged
tables and pattern banks          kept                                          kept
pass-through data ranks           keep flowing                                  unchanged
pass-through sideband ranks       0                                             unchanged
TBL_DATA0 to 7                    unchanged                                     0
core access in progress           ends with PSLVERR, request cleared, may or    completes in the core,
                                  may not have taken effect                     response discarded
================================  ============================================  ==========================

A command cut by a core reset may or may not have taken effect. A displacement
or key write changes both copies or neither, and a pattern write changes the
whole row or nothing, but a CLEAR may stop with only some rows cleared.

7.3 Clock-domain crossing
-------------------------

APB accesses to core registers cross to clk by a four-phase request and
acknowledge handshake. Only the request and acknowledge bits are synchronized,
by two flops each (``pme_sync``). The command word, write data and TBL_DATA0 to
7 are held while the request is high, and the response is held while the
acknowledge is high. These paths are bounded to one core cycle.

The request is raised at the pclk edge that ends the setup phase, and not
while presetn is asserted. presetn does not clear the request, so a command
already raised runs to its end, and the APB side starts no new request until
it sees the acknowledge low. A pattern write takes its 256 data bits straight
from TBL_DATA, which presetn clears at edge k + 2 of section 7.2 at the
earliest. That edge is at least three pclk periods (30 core cycles) after the
request rose, and the core must finish with TBL_DATA within that time. It
takes at most 6 cycles (two synchronizer flops with one more when the first
misses the edge, the decode, the command pulse, the bank's issue and the bank
write), so a command already raised always writes the staged data, also at
the lowest clk rate of section 7.1 (9 core cycles).

Both sides see a core reset through one level, core_ready, a clk flop of the
register block. The core reset clears it. After the reset it is set at the
first clk edge at which the request and the APB side's view of core_ready,
each through two clk flops, read low, and it stays set until the next core
reset. The core takes a request only while core_ready is set. The APB side
samples core_ready through two pclk flops (``core_ready_sync``). While its
view is low it clears the request, ends a core access in progress with
PSLVERR, answers every core access at once with PSLVERR and raises no
request. A request raised while the view was still high but the core was
already in reset is not taken. It stays high until the view falls, and the
access then ends with PSLVERR. So the core never runs a request that the APB
side has dropped, and after a reset it takes no request until it has seen the
request low (R5).

The view falls at the second or third pclk edge after rst_n falls, and rises
by the third pclk edge after rst_n rises at 1.0 GHz. After a pulse shorter
than a pclk period, the view falls only after the core has left reset, and
core_ready then waits for it, so the view rises by the fifth pclk edge after
rst_n rises at 1.0 GHz, and by the sixth at the lowest clk rate of section
7.1.

The core reset leaves the response error and data as they are, and while in
reset the core takes no request and captures no table row. The APB side may
still finish an access on an acknowledge it synchronized before the reset, and
it then reads the error and data of that one answer (R18). The core changes
the response only after it has taken a new request, which it does only once
ready, so the answer that the APB side finishes on is one answer.

7.4 Test
--------

The two modes are listed below.

======  =============  ===========  ==================================================
Mode    ``test_mode``  ``scan_en``  Clocks
======  =============  ===========  ==================================================
func    0              0            clk 1.0 GHz, pclk 100 MHz
shift   1              1            clk and pclk 100 MHz
======  =============  ===========  ==================================================

Every flop except the four reset synchronizer flops is a mux-D scan flop (SDFH),
swapped in after synthesis, and the chains are stitched in layout. The RTL
leaves ``scan_in`` unread and ties ``scan_out`` to 0. In test_mode the reset
synchronizers are bypassed, so rst_n and presetn drive the synchronized resets
directly, and both are held high during shift. Each register group with an
enable is clocked through ``pme_clock_gate`` (ICGx1_ASAP7_75t_R), whose SE pin
is scan_en, so all gates are open during shift.

Each chain keeps to one clock domain and holds at most 550 flops, against the
limit of 600. The count was fixed from the flop count of the first synthesis
(section 9.9). There are 30 chains, chains 0 to 28 on clk and chain 29 on pclk,
and chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The first and last
flops of a chain are port registers, so a chain starts and ends on an ungated
flop (from 127385f). A chain whose region holds only flops behind clock gates
borrows the nearest ungated flop of clk from another chain that keeps at
least two, never that chain's own ends; the borrowed flop may lie tens of
microns from the chain's end.

8 Floorplan and clocking
========================

8.1 Die
-------

The die is a rectangle of 1.6:1, long axis west to east. The core holds the
synthesized cells and the macros at 52% utilization, and a margin of four rows
(1.08 um) on each side of the core is left for the pins. The macros take
8 x 61.7 + 8 x 351.1 + 4 x 2,793.0 = 14,475 um². So the core area is
(A_cells + 14,475 um²) / 0.52, and the die width W solves
(W - 2.16) (W / 1.6 - 2.16) = core area, with the core rounded to whole sites
and rows. The first synthesis and placement run
(``runs/01_first_placement.rst``) fixed the die at 268.2 x 167.7 um, at 52.0%
utilization.

8.2 Placement
-------------

The die is laid out as shown below, north at the top.

::

   north:         APB pins, pclk, presetn       hit stream pins
   +--------+--------+--------+---------------+--------+--------+--------+
   | bank 0 | lanes  | bank 1 |   queues,     | bank 2 | lanes  | bank 3 |
   |   MY   |  0, 1  |   R0   |   arbiters,   |   MY   |  2, 3  |   R0   |  bank row, 84 um
   | pins > |        |< pins  |   merge, regs | pins > |        |< pins  |
   +--------+--------+--------+---------------+--------+--------+--------+
   |rank| key, disp.  | hashers  | ingress,    | hashers  | key, disp.  |rank|
   | 1  | offset 0    | offset 0 | window      | offset 1 | offset 1    | 2  |  south band
   +---------------------------------------------------------------------+
   south:     test pins          clk, rst_n, packet stream pins

The four pattern banks stand in one row along the north edge. Banks 0 and 2 are
mirrored (MY), so each pair of banks faces a channel that holds its two verify
lanes, and the 1,024 bank output bits cross only their channel. The channels are
at least 30 um wide, so that each row has taps. The candidate queues, arbiters,
merge and registers sit in the middle gap under the hit stream and APB pins, so
that grant and steering reach the bank address pins within one cycle.

The south band holds the ingress and the history at the middle, above the
packet stream pins. The offset 0 lookups are to the west and the offset 1
lookups to the east. In each half the key macros stand in two facing pairs,
each pair across a 30 um channel that holds its lookups, and the hashers and
the window copies that feed them are held in the middle of the band, between
the group 3 key macros and no higher than them. Both are held by placement
fences. Without a fence
the placer draws the lookups of groups 0 and 1 towards the hashers, behind the
group 2 and 3 key macros, and their macro pin nets cross those macros on M6.
Every cell is padded by one site on its right in legalization. The cells
that belong to no fence are spread to 10 points above their even density, so
that the band above the key macros is not packed (from run 16). Candidates are registered beside the key macros at
edge 6 and travel north to the queues in the next cycle, and the two lane
history copies travel north to the two lane channels.

The pass-through bus is kept out of the lane channels, where the bank outputs
and the window shifters converge. Its pins stand on the west and east edges
within the upper half of the south band, above the key macros. Rank 1 is a
column at the west edge and rank 2 a column at the east edge, each held
alone there by an exclusive fence, and the bus crosses the band above the
key macros, with repeaters between the ranks.

Each key macro stands on the south edge, and its displacement macro at the
top of the band, in the channel that the key macro's pins face. The key
macros are 42 um high in a band of 81 um, and M1 to M4 are blocked over
them, so only M6 crosses a macro column west to east. The displacement
macros are kept off the key macros' columns to leave the upper half of the
band open on every layer.

Every macro has a keep-out of eight rows (2.16 um) on each side, which holds
no rows, cells or core power straps, so that the detailed router reaches the
M4 pins from the side. Each macro stands on the nearest row at which its M4
pins lie on the M4 tracks (a multiple of 2.16 um from the die's lower edge),
so the key macros stand one keep-out above the core's south edge and the
banks 0.51 um below its north edge. Beyond the keep-out on the pin side of
each bank, the lane fences stop 3 um short, which leaves room for about five
hold buffers on each bank input. Beside banks 1 and 2, whose arbiters gather
at the pins from the middle, a 3 um band is also kept to half density during
global placement. The placer charges every placement blockage to every fence
as fixed area, wherever it lies, so the other macros get no such band.
The test and scan pins stand in the middle of the outer west channel, clear
of the pin columns of the key macros on either side.

8.3 Pins
--------

The pins are placed by edge as follows.

=====  ==================================================================
Edge   Pins
=====  ==================================================================
north  ``m_axis_*``, ``apb_*``, ``pclk``, ``presetn``
south  ``s_axis_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
west   ``pt_in_data``, ``pt_in_side``, in the upper half of the south band
east   ``pt_out_data``, ``pt_out_side``, in the upper half of the south band
=====  ==================================================================

8.4 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps
that carry power only. Signals use M1 to M7. Over the SRAMs, whose supply pins
are on M4, a macro grid on M5 connects them. Its halo is the keep-out on the
pin sides and one row less above and below each macro, so that the rail on
the keep-out's edge gets its vias to M5. The block is fed through its M9
straps, and static IR drop is analysed with feed points where the chip's bumps
land, each rail on a 50 um pitch, not at each strap. Each bump is a 16 um
pad that meets one strap of its rail. The limit is 3% per rail, with the
macro powers of section 9.10.

The straps stand at the following pitches, each a VDD and VSS pair.

=====  ===========  ==========
Layer  Width (um)   Pitch (um)
=====  ===========  ==========
M5     0.12         5.4
M6     0.288        5.4
M7     0.544        5.4
M8     1.6          12.5
M9     1.6          12.5
=====  ===========  ==========

8.5 Clock distribution
----------------------

clk enters at the south middle and pclk at the north. The SRAM clock pins are
taken off the tree builder's macro tree and hung on the register tree, so the
banks and the lanes that register their outputs are clocked together. A leaf
of the tree whose sinks span more than 40 um (width plus height) is split,
one buffer for each group of about 20 um, to hold the clock slew limit of
60 ps at TT on gated branches with few, widely spread flops (from 127385f).

9 Derived sizes and margins
===========================

9.1 Latency
-----------

Latency is counted from the edge that accepts a beat to the edge at which
m_axis takes the record, the same count that gives the pass-through its two
cycles. The pipeline of section 3.2 loads a beat's first record into the m_axis
register at edge 12, and with m_axis_tready high it is taken at edge 13. A
byte reports at most one hit, its longest match (R15), so a beat has at most
two hits. They share one record unless the first has a step above 31, which
then goes alone and puts the second record at edge 14. The limit is 16 for
every hit without bank contention.

The cases below have m_axis_tready high and no bank contention. The last
column names the run that measured the edge, with the testbench on the RTL.

=========================================  =======  =====  ================================
Matches of one beat                        Records  Taken  Measured in
=========================================  =======  =====  ================================
one                                        1        13     bench run latency
four at one byte, long first step (R6, B)  1        13     bench run latency
eight, a run of 17 'Z'                     1 or 2   13     bench run latency, segment 2
eight a beat for many beats, zeros         1        13     bench run latency, segment 3
=========================================  =======  =====  ================================

Records of earlier beats no longer pile up behind a run of matches, because
one record a cycle carries every beat's hits. The end-of-packet record adds
one record a packet, and rule 5 of section 6.1 holds the ingress when records
wait. The latency run reports hit_latency_cycles 13 over all its segments.

9.2 Throughput floor
--------------------

A beat makes eight lookups, and each yields at most one candidate. A bank reads
one row a cycle. When all eight candidates of every beat are distinct and
target one bank, a beat takes 8 cycles, so the engine moves 2 / 8 bytes a
cycle, which is 250 bytes per kcycle. That is exactly the required floor of one
eighth, with no margin, so it is measured in steady state. The offset merge
cannot lower this figure, because it only joins equal indices.

The ingress rules add no bubble at the floor. Rules 2 and 3 stop the ingress
only while the candidates of at least 6 beats wait in the queues, which is at
least 48 cycles of bank work at the floor, far more than the 8 cycles from
acceptance to the first bank read.

9.3 Age limit
-------------

Number the stream bytes so that beat b holds bytes 2b and 2b + 1. A candidate
of beat b needs bytes 2b - 31 to 2b + 1 in the lane copy when it takes its
slice, which are the 32 bytes ending at byte 2b for offset 0 and byte 2b + 1
for offset 1. With d the distance from the copy's newest beat to b, byte k from
the end of the pattern at offset o is copy byte 2d + 1 - o + k, and the copy
holds bytes 0 to 63. The first byte of a 32-byte pattern (k = 31) is
placed as follows.

==  ============================  ============================  =============
d   Offset 0, copy byte 2d + 32   Offset 1, copy byte 2d + 31   Inside
==  ============================  ============================  =============
14  60                            59                            both
15  62                            61                            both
16  64                            63                            offset 1 only
17  66                            65                            neither
==  ============================  ============================  =============

So d must be at most 15, and the lane's slice shifter covers d = 0 to 15. The
copy lags the newest accepted beat, so d is at most the distance from b to the
newest accepted beat. Rule 3 of section 6.1 keeps that distance at AGE_LIMIT =
15 or less until b's candidate has been granted, and the oldest pending tag
that it uses includes the beats not yet in the queues. A candidate is written
into its queue at edge 7, when up to 7 beats have been accepted after its own,
so it may wait for at most 8 further beats. A ninth could put byte 2b - 31
outside the copy (R1), so 15 is the largest limit that keeps every slice
inside. The lane asserts d <= 15 for every candidate.

9.4 Queue depth
---------------

Rule 2 needs up to 10 free entries, for the 8 beats in stages 0 to 7 that the
registered status may not show, the beat at the coming edge and the admitted
beat, since each beat writes at most one entry into each queue. A depth of 16
leaves 6 entries waiting for the bank, which is 48 cycles of work at the floor.
The age limit allows at most 16 beats from the oldest pending candidate to the
newest, so a queue of 16 cannot overflow even if rule 2 were wrong. The queue
asserts that it is never written while full.

9.5 Hit and end-of-packet FIFOs
-------------------------------

Each lookup's hit FIFO has 8 entries of 40 bits (tag, pbeat, index, pattern
length, hit mask).
An entry is reserved at the grant (cycle 7), written at edge 10 and freed when
its beat is released at edge 11. At one hit a beat from every lookup, with no
contention, about 3 entries are in use, and 8 leave room for a credit count
that is a cycle stale. Under contention a full FIFO holds back only its own
lookup's grants.

The end-of-packet FIFO has 8 entries of 24 bits (tag, packet length). For a
tlast beat accepted at edge a, the entry is registered with the candidate bus
at edge a + 6, written at a + 7 and freed at the release, which is edge a + 11
when no records wait. A decision of rule 4 in the cycle after edge E, for a
beat at E + 2, counts the entries held after edge E - 1, which belong to tlast
beats accepted at edges E - 11 to E - 8, the tlast beats accepted at E - 7 to
E, and the beats at E + 1 and E + 2 as tlast beats. Rule 4 therefore admits at
most 8 tlast beats in any 14 consecutive edges, counting those two.

Back-to-back packets of two beats (3 bytes) or more have at most 6 tlast beats
in 12 edges, so they run at the full rate, with no margin at two beats.
Back-to-back packets of one beat run at 8 beats in 14 cycles, 57% of the full
rate, or about 1,140 bytes per kcycle for two-byte packets (R12). These rates
are derived and have not been measured.

9.6 Merge backlog
-----------------

Rule 5 counts items, which are the records that the hit FIFOs will give,
end-of-packet entries, hits and end-of-packet records in the beat queue
between release and packing, and records in the output stage (the m_axis
register and its skid entry). A beat packs its hits into one record unless
its first step is above 31 (Eunice-PME Interface, section 4.3), and such a
step needs 16 beats without a hit before it in its packet. The hit FIFOs
therefore count as the smaller of their verified entries and one for each
beat from the oldest unreleased tag to the newest tag written into a FIFO
that holds an entry, plus two, while that span is below 32 beats. When every
lookup of every beat hits, the span bound counts one item a beat where the
entries are eight. An item is at most one record, except a mask 2'b11 entry
whose first step is above 31, which is one item for two records. The status loaded at edge E counts the items after edge
E - 2, and the beat it admits is accepted at edge E + 2 or later, so that
beat's hits reach the hit FIFOs at edge E + 12 or later. With m_axis_tready high the merge takes at least
one item a cycle after one cycle of release and one of packing, so BACKLOG_LIMIT
is the 14 cycles from E - 2 to E + 12 less those two, which is 12. The admitted
beat's first record is then taken 13 cycles after the beat. Items that the
beats already in flight add after edge E - 2 are not counted (section 9.1).

9.7 Tag width
-------------

At the full rate the tags alive at one time span at most the 16 beats of the
age limit plus about 4 beats from the oldest pending beat's slice to its
release, about 20 beats. The merge orders its heads and W by 8-bit
differences, which is valid while every live tag is within 127 of the oldest
unreleased one. W can be one above the newest accepted tag when nothing is
pending, so rule 6 keeps the newest accepted tag within WRAP_LIMIT = 126 of the
oldest unreleased entry, not 127. No held hit or record can then be overtaken
by a wrap (R3). Six bits would carry the full rate. Eight let the ingress keep
taking beats for up to 126 beats while m_axis holds a record.

9.8 Timing budget
-----------------

The critical paths at SS, 0.63 V, 100 C have 970 ps after the setup
uncertainty, less a 5% derate on cells and nets and 10% on the typical-only
macros. The planned paths are listed below.

==========================  ==================================================================
Path                        Budget
==========================  ==================================================================
pattern bank to compare     the macro's 218 ps clock-to-output (240 ps derated), registered in
                            the lane, compare in the next cycle
grant and steering          an age comparison for each bank, queues beside the arbiters, 8:1
                            steering of the 8-bit row address to the macro's 50 ps setup
XOR trees                   up to 128 inputs a bit, about six XOR2 levels or 0.3 ns
window fan-out              a registered key copy for each group, shared by both offsets, cuts
                            a history bit's load from about 120 XOR inputs to about 30, and one
                            copy for each lane channel feeds its shifters
displacement to key macro   240 ps clock-to-output, a 16:1 fingerprint bit select, an 8-bit XOR
                            and the key macro's setup, about 0.6 ns
key macro to candidate      240 ps clock-to-output, the 16-bit fingerprint compare, the length
                            check and the 10-bit index compare of the offset merge, into the
                            candidate register beside the macro
port to register            the 450 ps and 550 ps inputs meet a register beside their pins
pass-through ranks          about 250 um apart, buffered, about 0.35 ns
==========================  ==================================================================

9.9 Cells, flops and scan chains
--------------------------------

The first synthesis and placement run (``runs/01_first_placement.rst``)
synthesized the RTL with ORFS at the SS corner with LVT and RVT cells, with
KEY_GROUPS = 4. Its counts are listed below against the plan.

==========================  ====================  ===============
Figure                      Plan                  First synthesis
==========================  ====================  ===============
cells                       55,000 after routing  57,241
area with the macros                              22,372 um²
area of the macros          14,475 um²            14,475 um²
area of the cells           7,300 um²             7,897 um²
flops                       11,440                15,946
reset synchronizer flops    6                     6
clock gates                                       335
scan chains                 24                    30
==========================  ====================  ===============

The flop count is higher than planned mainly because of the entry widths. A
candidate queue entry is 40 bits, because the packet beat number travels with
each candidate, where the plan counted 24, so the eight queues of 16 entries
hold 5,120 flops. The eight hit FIFOs hold 8 entries of 40 bits each, 2,560
flops.

The synthesized cell count has no hold, port or clock buffers yet. The plan
put these at about 7,000 cells (1,632 SRAM input hold buffers, about 3,100 scan
shift hold buffers, 1,230 port buffers and the pass-through repeaters). The
scan shift hold buffers grow with the flops to about 4,300, so about 65,000
cells are now expected after routing, against the limit of 100,000. This is an
estimate until the routed counts are made (R10).

The chain count is ceil(clk flops / 550) + ceil(pclk flops / 550). The pclk
domain holds about 330 flops (TBL_DATA and the APB side), so one chain. The clk
domain holds about 15,600, and 28 chains of 550 hold only 15,400, so it needs
29. There are therefore 30 chains, with ports ``scan_in[29:0]`` and
``scan_out[29:0]``. The 29 clk chains hold up to 15,950 flops. In run 04 they
hold 538 or 539 flops each (15,639) and the pclk chain 317, so the clk domain
can grow by about 300 flops before another chain is needed.

9.10 Power
----------

The macros take 27.2 mW (4.0 mW for each bank, 1.0 mW for each key table and
0.4 mW for each displacement table). With about 30 mW of logic the block draws
about 57 mW on the die of 0.045 mm², about 1.3 W/mm², within a static drop of
3% per rail with bump feed points on a 50 um pitch. The logic figure is
replaced by the power analysis of the workload run's activity.

9.11 Measured figures
---------------------

The bench figures below come from the testbench on the RTL, in the bench check
of ``signoff run --only lock,design,bench`` at commit f13b3d7, and the sizes
from run 04 (``runs/README.rst``).

=============================  ==========  =================  ======================
Figure                         Limit       Measured           Run
=============================  ==========  =================  ======================
bytes per kcycle               >= 1,980    1,997              bench run workload
floor bytes per kcycle         >= 250      250                bench run floor
hit latency (cycles)           <= 16       13                 bench run latency
pass-through latency (cycles)  2           2                  bench run latency
R6 case A and R7 rate          >= 1,980    2,000 and 2,000    bench run rate
cells                          100,000     67,091             run 04 synthesis
flops                                      15,966             run 04 placement
die                            1.6:1, 52%  271.78 x 169.83    run 04 floorplan
                                           um, 52.0%
=============================  ==========  =================  ======================

Every bench run passes its record and port checks. Power and the counts after
routing are recorded with run 04.
