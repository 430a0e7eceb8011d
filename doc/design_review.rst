========================
Eunice-PME Design Review
========================

1 Review
========

The architecture was reviewed before design work against the requirements
alone, by reviewers who had no part in it. Only faults that could be shown with
a failing case were reported. The table below keeps every finding under its
number, with the fix now in the Eunice-PME Specification, the test or run that
covers it, and its status. Findings R11 and R12 came later, from the bench runs
and from the derivation of the accept rules on the RTL. R13 to R17 come from a
second review of the plan against the requirements, in which each case was
worked by hand and then run on the design as it stood. R18 came from the table
reads cut by a core reset, which bench run core_reset checks from commit
7778b06 on.

The bench runs are those of the self-checking top-level testbench on the RTL,
in the bench check of ``signoff run --only lock,design,bench`` at commit
8244a43, and for R4, R6, R11 and R13 to R17 at commit f13b3d7. The synthesis figures come from the first synthesis and placement run
(``runs/01_first_placement.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 26 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A 32-byte pattern ends at offset 0 of beat b, so byte 2b + 1 is also
       in its slice. Counted from the live 64-byte history, a wait of 8 beats
       after queue entry loses byte 2b - 31, and the lane compares a wrong
       first byte. Bank 0 candidates reach this age while every queue holds
       fewer than 5 entries.
     - high
     - No beat is accepted more than AGE_LIMIT = 15 beats after a candidate
       that has not been granted (8 beats after queue entry), derived byte
       by byte from the lane copy. The lane asserts the distance.
       Specification, sections 6.1 and 9.3.
     - Bench run age, pass. The pattern held to the limit by contention
       matches, a copy with its first byte changed does not, and s_axis_tready
       held beats back while the first hit was pending.
     - closed
   * - R2
     - Queue A holds position 9 for bank 2, queue B holds 10 for bank 2 and
       then 12 for bank 0, queue C holds 13 for bank 0. Lane 0 emits 13
       before 12, and with one hit held for each lane the merge deadlocks.
       Also, 16 candidates to bank 0 and then three hits a beat on banks 1 to
       3 fill the merge while the watermark waits.
     - high
     - A hit FIFO for each lookup, in position order. A grant needs a free
       entry in that FIFO. The merge releases the oldest beat only past the
       watermark. Specification, sections 6.2 to 6.4.
     - Bench run order, pass, with both cases, every record in model order
       and a progress watchdog.
     - closed
   * - R3
     - m_axis_tready is low for 1,000 cycles while 64-byte packets without
       hits arrive. No candidate is queued, so the ingress keeps accepting,
       and 31 end-of-packet records overflow the merge. A hit held meanwhile
       has a 7-bit tag that wraps.
     - high
     - End-of-packet room and tag span (WRAP_LIMIT = 126) are accept rules
       at the ingress, with 8-bit tags. Specification, sections 6.1, 9.5 and
       9.7.
     - Bench run stall, pass, with that stall and release (every packet
       closed once and in order), the same with one hit held, and
       m_axis_tready from a pattern.
     - closed
   * - R4
     - A: rst_n is low for 20 cycles while a queue holds write pointer 9 and
       read pointer 4. The clock gate's enable stays 0, the pointers keep
       their values, and 5 stale candidates are verified against new traffic.
       B: rst_n falls 300 ps after an edge with s_axis_tvalid high, tready is
       still 1 at the next edge, and the beat is lost.
     - high
     - The reset is ORed into every clock gate enable of a group with a
       reset. s_axis_tready, m_axis_tvalid and apb_pready are ANDed with the
       reset that the logic sees, so no port transfers at an edge that resets
       the logic behind it. Since R13 a beat taken at one of the two edges
       before that is lost with the rest of the traffic in flight.
       Specification, section 7.2.
     - Bench run core_reset, pass, with both cases, port checks during reset
       and an access in the first cycle after it. Bench run apb_reset, pass,
       for apb_pready.
     - closed
   * - R5
     - A table write raises the request, and rst_n is low for 3 ns between
       pclk edges. The core leaves reset with the acknowledge low and waits
       for the request to fall, while the APB side waits for the acknowledge.
       pready never rises.
     - high
     - A third synchronizer, cleared by rst_n and released on pclk, ends
       pending core accesses with PSLVERR. The core answers a request still
       high after its reset with an error and no table access. Specification,
       sections 7.2 and 7.3.
     - Bench run core_reset, pass, with that pulse during a table write and
       during a counter read, each ending with PSLVERR, and an APB access in
       the first cycle after each reset.
     - closed
   * - R6
     - A: patterns "abab" (bank 0) and "baba" (bank 1) on a stream
       "abab...". Each beat gives two hits, so one record a cycle halves the
       rate to 1,000 bytes per kcycle. B: four patterns of 4, 8, 12 and 16
       key bytes end at one byte, in banks 0 to 3, and a pipelined watermark
       pushes the fourth hit to 17 cycles.
     - high
     - Two hits to a record with position steps. The XOR trees take one
       stage, which gives the watermark its stage. The ingress limits the
       records waiting in the merge (BACKLOG_LIMIT = 12). Since R15 only the
       longest match at a byte is reported. Specification, sections 6.1, 9.1
       and 9.6.
     - Case A: bench run rate, 2,000 bytes per kcycle, pass. Case B: bench
       run latency, the one hit reported at that byte taken within 13
       cycles, pass.
     - closed
   * - R7
     - Pattern "01 00 00 00 00" can only key on "00 00 00 00". In a run of
       1,000 zero bytes both offsets of group 0 read one row of one bank every
       beat, and the run moves at about 1,030 bytes per kcycle.
     - high
     - Candidates of both offsets with one index in a beat share one queue
       entry with a two-bit offset mask, and the lane compares both
       alignments. Specification, section 3.4.
     - Bench run rate, pass, 2,000 bytes per kcycle through a run of 1,500
       zero bytes with no false hit.
     - closed
   * - R8
     - "passwd" and "/passwd" are shorter than 8 bytes, so only group 0 can
       take them, and both key on "sswd". A key word holds one index, so one
       pattern would never be reported. Likewise ".exe", "cmd.exe" and
       "ftp.exe".
     - medium
     - Distinct keys within a group and at most 256 keys a group are the
       loadability rule. The builder moves patterns between groups and
       otherwise rejects the set, naming the pattern. The Eunice-PME
       Interface, section 7.4, states the limit.
     - ``tests/test_model.py``, pass, in which the builder rejects that pair
       by name. Bench run workload, pass, in which a full set of 1,024
       loadable patterns loads and matches.
     - closed
   * - R9
     - Three groups give 768 key slots for 1,024 patterns. Five groups give
       10 candidates a beat, and all on one bank take 10 cycles, 200 bytes
       per kcycle against the floor of 250.
     - medium
     - KEY_GROUPS stays 4, and the cell estimate is corrected from the first
       synthesis. Specification, sections 2 and 9.9.
     - First synthesis with KEY_GROUPS = 4: 57,241 cells, within the limit
       of 100,000.
     - closed
   * - R10
     - 1,632 SRAM inputs need hold buffers, scan shift about 3,100, every
       switching port one (1,230), and the pass-through ranks about 250 um of
       repeated wire, at least 6,700 cells before setup repair against 6,000
       planned. The flop column also adds to 11,440, not 11,140.
     - medium
     - About 55,000 cells after routing and 11,440 flops were planned, now
       about 65,000 cells from the first synthesis. Macro halos leave room
       for five hold buffers an input. The ECO's 3% of instances is counted
       on the routed design. Specification, section 9.9.
     - First synthesis: 57,241 cells, 15,946 flops and 335 clock gates,
       before any hold, port or clock buffer. The counts after placement and
       routing are not yet made.
     - open until routed
   * - R11
     - Eight hits in one beat (patterns of 16 'Z' bytes in all four groups
       and banks, a run of 17 'Z') whose first hit has a step above 31 need
       five records, and the last is taken 17 cycles after the beat. Where
       more than two hits a beat arrive for several beats (patterns of 7, 11,
       15 and 16 'Z' bytes in a longer run of 'Z'), the hit stream of two
       hits a record and one record a cycle sets the rate, and the ingress
       cannot see the hits of beats in flight.
     - medium
     - Fixed by R15: a byte reports only its longest match, so a beat gives
       at most two hits. Specification, section 9.1.
     - Bench run latency, pass: hit_latency_cycles 13 over all segments, the
       'Z' ramp and the eight-match beat included.
     - closed
   * - R12
     - Back-to-back packets of one beat (1 or 2 bytes) without hits. Each
       holds an end-of-packet entry from its acceptance to its release, and
       the end-of-packet accept rule admits at most 8 tlast beats in 14
       edges, so the stream runs at 57% of the full rate (about 1,140 bytes
       per kcycle for two-byte packets) instead of 2 bytes a cycle.
     - low
     - None yet. Packets of two beats or more run at the full rate. An
       end-of-packet FIFO of 14 entries would carry one-beat packets at the
       full rate. Specification, section 9.5.
     - Derived only, no bench run measures it.
     - open
   * - R13
     - Only rst_n falls while an APB access to a core register is pending.
       The synchronizer that tells the APB slave of the core reset is
       cleared at once, so its output falls at any point of the pclk period,
       and the slave's state, pready and pslverr flops can take the reset at
       different edges. The access may then end without PSLVERR or hang. The
       clk reset likewise falls asynchronously into synchronous reset pins,
       clock gate enables and s_axis_tready.
     - high
     - Each reset synchronizer is followed by two plain flops of its clock,
       and only their output resets registers, opens clock gates, masks the
       ports and drives the APB slave. The logic enters reset at the second
       edge after the first edge that sees the reset. Specification, section
       7.2.
     - Bench runs core_reset and apb_reset, pass, which follow each reset
       edge by edge and check the ports, an access cut by a 3 ns pulse and an
       access in the first cycle after each reset. The four-state reset check
       passes on the synthesized netlist. Both failed on the RTL before the
       fix.
     - closed
   * - R14
     - m_axis_tready stays low while one long packet streams on without
       further matches after hit X. With empty queues and few records
       waiting, nothing else stops the ingress, and a hit Y found 100 beats
       after X carries a tag that compares older than X's once the tag
       wraps.
     - high
     - Already held by the tag span rule of R3 (WRAP_LIMIT = 126 beats from
       the oldest unreleased hit or end-of-packet entry). A record already in
       the output register leaves first and no longer counts. Specification,
       section 6.1.
     - Bench run stall, segment 5, pass: hits 210 beats apart with
       m_axis_tready low for 1,000 cycles leave in order with the right step.
     - closed
   * - R15
     - All-zero patterns of 4, 8, 12 and 16 bytes, one a group and one a
       bank, and a packet of zeros. From the tenth beat on every beat has
       eight matches, four records, while one record leaves a cycle. The
       records pile up, and a hit leaves 29 cycles or more after its byte.
     - high
     - Only the longest match at each byte is reported. Every other match
       there is a suffix of it, and the table builder lists the suffixes of
       each pattern. A beat then needs one record. Specification, sections
       6.3 and 9.1, and the Eunice-PME Interface, section 4.3.
     - Bench run latency, segment 3, pass: a 1,200-byte packet of zeros
       with the worst hit 13 cycles after its byte. ``tests/test_model.py``
       expands the reported hits through the suffix lists into every match
       of a naive search.
     - closed
   * - R16
     - Three keys of one group share the 6-bit bucket and the 8-bit slot
       hash. The bucket's one selector bit gives two of them the same
       displacement, so no displacement word separates them, and about 1%
       of full groups cannot be loaded although their keys differ.
     - medium
     - HASH_MIX sets for each group whether neither, either or both
       fingerprint bytes are XORed into the slot hash, and the builder tries
       the four values in turn. The Eunice-PME Interface, section 7.4.
     - ``tests/test_model.py``, pass: a three-pattern set with such keys
       fails with SLOT_MIX 0 and loads with 1. Bench run tables, segment 3,
       pass: that set loaded with SLOT_MIX 1 and all three patterns found.
     - closed
   * - R17
     - Software clears CTRL.ENABLE to change a table while the parser keeps
       sending. If beats were still accepted and passed unscanned, traffic
       would never leave the pipeline empty, every command would be refused,
       and a command let in by a gap could meet a beat's lookup at a
       single-port macro.
     - medium
     - Already defined: ENABLE = 1 is an accept rule, so s_axis_tready stays
       low while it is 0, accepted beats drain, and a packet cut this way
       resumes with its history and byte count. The Eunice-PME Interface,
       sections 6.3 and 10.
     - Bench run packets, segment 2, pass: the stream stops within the
       pipeline's depth of the write, a key-row read succeeds once idle, and
       a pattern that spans the cut is found at its position.
     - closed
   * - R18
     - A table read is cut by a 0.2 ns rst_n pulse 26 ns after its setup
       phase, while the core holds the acknowledge for the read row. The
       first reset edge clears response_error, and at the second one the
       core, already idle with the request still high, answers it and
       writes 0 into the low response word. At the next pclk edge the APB
       side finishes the handshake on the acknowledge it synchronized before
       the reset, and the transfer completes one pclk edge later, before the
       slave sees the core reset. The read ends without PSLVERR and loads
       TBL_DATA0 with 0, in every bank and for the displacement and key
       tables.
     - high
     - The core takes no request and captures no table row while in reset,
       and response_error has no reset, so the error and data that the APB
       side can still read belong to one answer. ``pme_regs`` asserts that
       the response holds across every reset edge. Specification, section
       7.3.
     - Bench run core_reset, pass: pattern reads of row 1 in each bank and
       displacement and key reads, each cut at every nanosecond from 0 to
       29 ns, either load the row or end with PSLVERR and keep the staged
       marker. The run failed 6 checks before the fix.
     - closed

2 Found sound
=============

The review found these parts of the architecture sound: the macro sizes, pins
and timing against the kit's views, the die of 260 x 162.5 um for 1.6:1 at 52%,
the pin counts on each edge, the table encodings in 21 and 32 bits, the
single-hit latency and the pass-through's two ranks, the floor of exactly 250
bytes per kcycle with every lookup on one bank, 24 chains of at most 550 flops,
and about 1.4 W/mm² with a static drop under 3% for bump feed points on a
50 um pitch. The die and the chain count have since been fixed from the first
synthesis, at 268.2 x 167.7 um and 30 chains.
