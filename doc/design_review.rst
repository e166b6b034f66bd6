Hunter-CAP design review
========================

The plan was reviewed twice before design work, each time by working
concrete cases through it and recomputing its budgets. The first review
raised R1 to R10 and the review of the revised plan raised S1 to S6. After
the RTL freeze the plan's change to the read and header paths, the settings
and status buses, the capture output and the time base's copies was
reviewed in the same way and raised F1 to F8. Every finding but R10 held,
and the plan was changed as shown. T1 and T2 are faults of the frozen lane
that the testbench found, which changed the specification and the lane
after RTL freeze. A finding is
critical when records can be lost, duplicated or reordered or the capture
stream can stop, major when a stated case gives a wrong result or a target
is missed, and minor otherwise. The last column names the runs of the tile
testbench, as its test plan lists them, or the run records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 35 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 34-word record is leaving when ``cap_tready`` falls for two cycles.
       Four words are already past the read address and a one-word skid
       buffer takes one, so the next word is lost. A longer pause loses up
       to four.
     - critical
     - An output FIFO of 8 words replaces the skid buffer. The merge reads
       only while the FIFO's registered free count covers the words in
       flight plus one, and ``cap_tready`` drives only the FIFO's pop.
     - traffic_6g, traffic_12g, traffic_24g, overflow
   * - R2
     - An 8 KB SATA Data FIS is 257 data words against a 128-word buffer,
       so it is always dropped. While it streams (6.8 us at 12G) its lane's
       bound stays at its start, and the other lanes' newer records wait
       until their buffers overflow.
     - critical
     - A record holds at most 16 data words. A longer frame is cut into
       first, continued and last records, each stamped at its own first
       dword and carrying the frame's start stamp, and the last one carries
       the CRC result.
     - traffic_12g
   * - R3
     - A SATA HOLD pauses a Data FIS at 6G for 1 us. The open record sends
       neither words nor markers, so after 256 core cycles the lane is
       flagged stalled and the rest of its traffic is dropped. A counted run
       of primitives does the same.
     - critical
     - A lane sends a marker on each lane clock without a word, inside a
       record too, where it carries the open record's stamp. A record that
       pauses for 64 lane clocks is closed and continued. Only a lane that
       sends no entry at all for 256 core cycles is stalled.
     - traffic_6g, lane_records
   * - R4
     - Lane 2 idles with both FIFO pointers at 6. A reset of lane 2 alone
       clears only the write pointer, and the core side then reads ten
       entries that it has already read. Stale headers commit duplicate
       records and stale markers move the bound backwards. A core reset
       alone is the mirror case.
     - critical
     - Each lane reset is also synchronized into the core domain and the
       core reset into each lane domain. The FIFO stays empty until both
       sides are out of reset, and the merge takes the lane back at its
       first marker. S6 completes this fix.
     - reset_lane, reset_core, ordering model
   * - R5
     - Lane 5 is inside a frame stamped near 5.1e12 when the core is reset
       for 1 us. The lane finishes the frame with its old stamp, which
       compares as later than every new bound, so the record blocks its
       lane for over an hour and the buffer overflows.
     - major
     - The synchronized core reset aborts every lane's open record and its
       stamp pipeline. The lane starts again at the next frame start.
     - reset_core
   * - R6
     - Software writes the lane-enable register twice, so its toggle is
       back at 0. An APB reset alone then clears the register and the
       toggle, no change is seen, and lane 3 stays enabled while its
       register reads disabled. A reset of the destination alone fails the
       other way.
     - major
     - After a reset of either end the settings are reloaded whole, on a
       request toggled by the destination (``cfg_reload``) and on the APB
       domain's own reset.
     - reset_edges, reset_lane
   * - R7
     - A codeword is 30 symbols, 7.5 lane words. A decoder that takes whole
       codewords needs 8 clocks for each at 4 symbols a clock, so it spends
       16 clocks on every 15 of input and overflows within 0.2 us of lock.
     - major
     - Every decoder stage takes the end of one codeword and the start of
       the next in the same clock. One codeword every 7.5 clocks is
       sustained at every value of ``RS_SYMBOLS_PER_CLOCK`` from 4 to 8.
     - traffic_24g
   * - R8
     - At 0.15 um2 a cell the top had 2,870 um2 for its cells, while the
       flops that the plan named already need about 3,070 um2. The strip
       regions added up to 118 um against a stated height of 115 um.
     - major
     - Each level is sized from its flop count. The top's record-port flop
       stage is removed, the read path has flops only where its wire needs
       them, and the header queue has 8 entries per lane (its overflow rule
       was later replaced, see S4). The outline is about 640 x 117 um, and
       the strip height is checked against the SRAM height.
     - first synthesis and placement of each level (runs/)
   * - R9
     - At 12G with K28.5 in character 1, alignment to a character boundary
       gives the decoders words that start mid-dword. No primitive, SOF or
       EOF is then found in three of four positions.
     - minor
     - ``comma_align`` rotates the stream by 0 to 39 bits so that K28.5
       lands in character 0.
     - traffic_6g, traffic_12g
   * - R10
     - Choosing ``RS_SYMBOLS_PER_CLOCK`` above 4 to come near 24,000 cells
       adds decoder logic that idles part of the time.
     - rejected
     - The specification accepts the range 4 to 8, with the line rate
       unchanged. A larger value decodes each codeword in fewer clocks and
       shortens the lane's latency, so the logic serves the function.
     - first synthesis of the lane at each value tried (runs/)
   * - S1
     - A long counted run of ALIGN or IDLE on one lane keeps one record
       open. Its record markers all carry that record's stamp, the lane's
       bound never moves, and the merge holds every other lane's records
       until their buffers overflow.
     - critical
     - Every open record, counted runs included, is closed at the latest
       128 lane clocks after its first dword and continued in a new record
       with its own stamp. A lane's bound then moves on at least every 128
       lane clocks (853 ns at 6G).
     - rate_change, lane_records
   * - S2
     - A lane reset asserts asynchronously in the core domain while the
       writer and merge run. A flop that sees the edge near its clock can
       go metastable, and the merge can select from half-cleared state.
     - critical
     - A reset copy that enters another domain passes a two-flop
       synchronizer on that domain's clock, so it asserts and releases
       synchronously there. Only a domain's own reset asserts
       asynchronously.
     - reset_lane, clock-domain crossing check at sign-off
   * - S3
     - Lane 6 is disabled with three committed records. They leave the
       comparison together with its marker bound, so they come out only
       after the lane is enabled again, behind newer records of other lanes
       and out of stamp order.
     - major
     - Only the marker bound of a disabled, reset or stalled lane is left
       out. Its committed records stay in the comparison and leave in stamp
       order.
     - reset_lane, filters, stall
   * - S4
     - While another lane's record is open and holds the merge, a lane
       commits nine short records of two words. The ninth finds the
       8-entry header queue full and is dropped, although the buffer holds
       only 18 of its 128 words.
     - major
     - The eight oldest headers stay in flops. Further headers are read back
       from the buffer on the lane's read port when the merge leaves it
       idle, and records are dropped only when the buffer is full.
     - traffic_12g
   * - S5
     - A lane's clock stops in the middle of a record and the lane is
       flagged stalled. When the clock runs again and software clears the
       stall, the writer takes the rest of the old record as a new one and
       commits it with the old header, a truncated record.
     - major
     - A stall drops the open record. Record markers (kind 3) show that the
       stream is inside a record, and after a stall clear, a reset or an
       enable the writer resumes only after a marker of kind 2 or a header,
       which it discards.
     - stall
   * - S6
     - The core is reset while lane 4's clock is stopped. The core side's
       read pointer returns to zero but the lane's write pointer does not,
       and when the clock runs again the core side reads entries written
       before the reset.
     - critical
     - The lane FIFO resets by a handshake. From its own reset the core side
       holds its read side empty until the lane side has acknowledged that
       its write side is empty. A lane whose clock has stopped keeps the
       FIFO's core side in reset.
     - reset_core, ordering model
   * - T1
     - A frame's last data dwords are sent, and the age limit or a 64-clock
       pause closes its piece before EOF arrives. No piece is open at EOF,
       so the lane sends no record with the frame's CRC result.
     - major
     - The lane sends an end record, a last piece with a dword count of 0
       whose one data word holds the end delimiter, stamped at the
       delimiter and carrying the CRC result.
     - lane_records, run rtl_03_lane_records
   * - T2
     - A 24G lane is sent distinct recorded primitives in every dword. The
       lane can send one primitive record every two lane clocks, its queue
       of two records fills, and the rest are lost with no flag or count.
     - critical
     - The lane counts every record that finds no room, and its next
       queued record carries the count in header bits [201:194]. No queue
       depth would avoid the loss, because the records need twice the
       FIFO's entry rate.
     - lane_records, run rtl_03_lane_records
   * - F1
     - Lane 2 has eight queued headers and a ninth record, R9, committed
       while the queue was full. The merge reads lane 2's two-word records
       back to back, so the delayed read port is never free for a refill.
       At count 2 the merge selects R7 as header H10 arrives, ``next`` takes
       H10's stamp, and two cycles later lane 2's bound is past R9. A
       younger record of another lane leaves first, and R9 leaves out of
       order or is never refilled.
     - critical
     - The port's header or marker reaches the queue and the bound copies
       only while no committed header waits in the buffer and no refill is
       in flight. Otherwise the header goes to the buffer only and comes
       back by the refill, so the port and a refill never compete for the
       one bound stamp.
     - traffic_24g (refill phase), ordering model (``PORT_AFTER_REFILL``)
   * - F2
     - The record port's output budget of 300 ps covered only the SRAM
       write path (265 ps). Through the writer's stamp select the same
       pins reach the merge's copies in 417 ps, so a partition that used
       its 613 ps left the path 117 ps short.
     - major
     - The budget follows from the longer path and is 450 ps, which leaves
       the partition 463 ps of which it needs about 120. The partition's
       constraints and sign-off configuration carry it, and the plan's
       budget and impact tables list it.
     - partition sign-off (port budget check), flat timing of the tile
   * - F3
     - Two port registers that take turns on the capture port need a 2:1
       multiplexer on every output bit, selected by the port pointer. Cycle
       7 then has a gate and a select tree, not a bare flop, and the plan's
       statement that every output has a flop at the port was wrong.
     - minor
     - Cycle 7 shows the multiplexer and its select from eight copies of
       the pointer (258 ps of slack), and the statement about port flops
       names the capture outputs as the exception. The RTL already copies
       the pointer for each 32 data bits, finer than the 64 suggested.
     - tile sign-off (port budgets and port register skew), flat timing
   * - F4
     - A writer that subtracts the pop in flight from its count must use
       the grant as it arrives from the centre. That path (727 ps) is
       tighter than the compare and is in no latency table.
     - minor
     - The writer picks the stamp with its own registered count. Only the
       merge subtracts the pop in flight. Both pick the same stamp in every
       cycle in which a copy loads, since a lane is never selected while
       its pop is in flight.
     - ordering model (assertion in every cycle in which a copy loads)
   * - F5
     - At the 0|1 boundary the core's settings and the scan and reset nets
       took 97 of the 195 tracks of M2 and M4, and the scan clock's feed
       from the centre to the APB clock mux was not counted, which gave
       50.3%. The M4 rate was also 4% over the pitch rule.
     - minor
     - The core's settings run on M6 in the strip, the scan clock's feed is
       counted west of the centre, M4 takes 13.3 tracks a um, and the plan
       gives the split by layer at every line (at most 41% on M2 and M4).
       The settings go on M6 in the strip, not over the partitions as
       suggested, because M6 over the partitions is the fullest layer at
       the 2|3 boundary (48%).
     - first global route of the tile at the locked outline, not yet run
   * - F6
     - Lane 3's group reaches over the 2|3 boundary. Besides its 128
       record-port bits, the nets to its west pair of SRAMs and, with the
       writer placed west of the line, its stamp and controls cross the
       line and were not counted.
     - minor
     - Lane 3's writer and read port stand over its own partition, and the
       70 nets of its west pair that cross the line are counted, the
       refilled header's stamp and length (53) among them. The 2|3
       boundary rises to 869 nets (45%), and M6 over the partitions to 48%.
       Lane 4 mirrors lane 3.
     - first global route of the tile at the locked outline, not yet run
   * - F7
     - The change adds about 90 um2 to the top, which the plan put within
       the rounding of the last row. The die cannot take another row
       within its area goal, and the top was already at 53.1% of its area,
       rising to 53.4%, against 52%.
     - minor
     - The plan gives the top's utilization and its basis, lists it as an
       estimate for the first placement of the top at the locked outline,
       and states that the top's cells must come down if that placement
       confirms more than 52%.
     - first placement and global route of the tile at the locked outline,
       not yet run
   * - F8
     - With the copy register at each partition, the time at the pins
       trails the time base by two core cycles instead of one, so every
       stamp on the capture port is one count smaller than before. The plan
       called the shift invisible, and its impact table had no row for it.
     - minor
     - The impact table has a row for the stamps. The interface
       specification (section Records) already defines the time at the
       pins as the count two cycles late, and the reference model follows
       it.
     - every testbench run (stamps compared word for word), time base
       check at the partition pins
