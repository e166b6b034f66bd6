Hunter-CAP plan
===============

Hunter-CAP is one capture tile of a storage protocol analyzer chip that
carries four of them. A tile taps the eight serial lanes of a SAS wide port,
four in each direction. It decodes each lane at 6, 12 or 24 Gb/s, cuts the
traffic into time-stamped records, and sends the records of all eight lanes,
oldest first, on one 256-bit AXI4-Stream capture port. The tile is built in
ASAP7 with a 1.0625 GHz core clock and comes to about 210,000 placed cells
and 32 SRAM macros.

The ports, registers, record format and ordering rules are specified in the
interface specification, and this plan does not repeat them. It describes
the design behind them, with its floorplan and clocking, and derives the
main sizes and margins. Figures given as estimates are replaced by the first
synthesis and placement records in runs/.

Levels
------

The tile has two levels. Each lane is a hardened partition that is placed
eight times. The top holds the record buffers, the merge, the time base and
the register bank. The names below are the ones that the sign-off limits
use.

=========== ================= ============================ ===================== =================
Level       Module            Instances                    Own cells (estimate)  Sign-off name
=========== ================= ============================ ===================== =================
partition   ``hunter_lane``   ``u_lane0`` to ``u_lane7``,  24,000                ``hunter_lane``
                              all R0
top         ``hunter_tile``   one                          18,000 and 32 SRAMs   ``hunter_tile``
=========== ================= ============================ ===================== =================

The size of a lane follows ``RS_SYMBOLS_PER_CLOCK``, the number of
Reed-Solomon symbols that the decoder takes in one lane clock. It is a
parameter of the project package and is never overridden at an instance. It
starts at 4, and the first synthesis sets it to the value from 4 to 8 whose
placed lane comes nearest 24,000 cells. A larger value decodes a codeword in
fewer clocks and shortens the lane's latency. The line rate does not change.

Operation
---------

Lane partition
~~~~~~~~~~~~~~

A lane runs on its recovered clock from the PHY pins to its output FIFO and
on the core clock after it. Each lane clock brings one 40-bit PHY word, which
goes through these units in order.

==================== ===================================================================
Unit                 Function
==================== ===================================================================
``lane_input``       port flops for the PHY word and the rate
``block_lock``       24G: finds the 300-bit codeword boundary and holds lock
``rs_decoder``       24G: RS(30,26) syndromes, error locator for two errors, Chien
                     search and Forney, ``RS_SYMBOLS_PER_CLOCK`` symbols a clock, with
                     counts of corrected and uncorrectable codewords
``block_decoder``    24G: splits each codeword into two 130-bit blocks and descrambles
                     the payload
``comma_align``      12G and 6G: rotates the stream by 0 to 39 bits so that K28.5 lands
                     in character 0
``decoder_8b10b``    12G and 6G: four decoders with running disparity, code and
                     disparity errors flagged
``dword_stream``     joins both paths into up to two dwords a clock, each with its
                     control flag
``primitive_detect`` primitives, frame delimiters and frame descrambling
``frame_check``      CRC-32 over the frame, 64 bits a clock
``time_stamp``       synchronizes the Gray time base, converts it to binary in two
                     pipeline stages and gives each lane clock its time
``record_build``     packs dwords into 256-bit words, sends the header after the data,
                     counts the records that find no room and sends a marker on each
                     lane clock without a word
``lane_fifo``        8 entries of 256 bits and a 2-bit kind, Gray pointers, lane clock
                     to core clock
``lane_output``      core-clock port flops of the record port
==================== ===================================================================

A codeword is 7.5 lane words long, so each stage of the RS decoder takes the
end of one codeword and the start of the next in the same clock. It then
keeps up with one codeword every 7.5 clocks at every value of
``RS_SYMBOLS_PER_CLOCK`` from 4 to 8. A decoder that took whole codewords
only would need 8 clocks for each at 4 symbols a clock and would fall behind.

As an example, take a 1 KB SAS DATA frame on a 12G lane. With its 24-byte
frame header and its CRC it is 263 data dwords, and 8b/10b brings one of
them in each lane clock (3.33 ns). The lane cuts the frame into three
records: a first record of 16 data words (128 dwords), a continued record of
16 data words, and a last record of one data word that holds the remaining
seven dwords and carries the CRC result. Each record carries the stamp of its
own first data dword and the stamp of the frame's first record. In the
lane FIFO the
first record shows up as a data entry on every eighth lane clock, a record
marker (kind 3) with the record's stamp on the seven clocks in between, and
its header after the sixteenth data word.

``record_build`` keeps two queues in front of the FIFO: four entries of
frame data words and headers, and two primitive or run records, each held
as its fields and sent as a data word and a header. It sends one entry a
lane clock, the older of the two queue heads, or a marker. A record takes at
least two entries, so the lane can send a primitive record at most every
second lane clock, while 24G delivers about 1.07 dwords a lane clock and 12G
and 6G one. Traffic with a recorded primitive in every dword therefore loses
about half of them at any rate, and no queue depth avoids that. Instead of
losing them silently, the lane counts every record that finds its queue
full in an 8-bit register, and the next record that it queues carries the
count in its header and clears it. The count costs 8 flops in the register
and 8 in each row of the short queue, and the header's reserved bits carry it,
so the top passes it on unchanged.

The age and pause rules close a piece on a timer, so a frame can end just
after its last piece was closed, with no data dword left for a last record.
The lane then sends an end record, a last piece of one data word that holds
the end delimiter and carries the CRC result, with a dword count of 0 to show
that it adds no frame data. A frame with no data dword at all ends with the
same record as a whole piece, flagged with a CRC error because it has no CRC
dword. Every frame that ends thus has one record with its CRC result.

Top
~~~

==================== ===================================================================
Unit                 Function
==================== ===================================================================
``apb_regs``         register bank on the APB clock at the west end, which reads the
                     lanes' status back over one return bus along the strip
``config_sync``      the core's settings channel (a held word and a toggle), and an
                     offer register that puts each lane's settings word on the strip
                     in turn
``lane_registers``   one per lane, on the APB clock beside the lane's partition pins:
                     the lane's settings channel, its status snapshot, its drop
                     counts and stall flag, and its stage of the return bus
``status_hold``      one per lane, on the core clock: the writer's counts and stall
                     flag held for the core status snapshot
``time_base``        48-bit binary counter on the core clock, Gray-coded in a register
                     at the tile centre and sent along both halves of the strip
``time_copy``        one per lane: a register that copies the Gray bus at the
                     partition's ``time_gray`` pins
``record_writer``    one per lane: capture filters, buffer writes, commit and rewind,
                     the lane's header queue with its refill, and the one stamp that
                     the merge's copies of the lane can take next
``record_ram``       wrapper of one ``fakeregfile_128x64`` two-port SRAM, both ports
                     on the core clock
``merge``            picks the oldest committed record across lanes and reads it out,
                     one word a cycle
``read_path``        a read port beside each lane's SRAMs, and one word bus along
                     each half of the strip, from a pair stage at its outer end past
                     joins at the two inner lanes to the capture FIFO
``capture_output``   output FIFO of 8 words, two port registers that take turns on the
                     capture port and six rows behind them
==================== ===================================================================

Each lane has a buffer of 128 words of 256 bits in four SRAMs side by side,
one 64-bit slice in each. It works like the receiver FIFOs of the event
builder in the ATLAS Module Controller Chip presentation (slides
"Architecture: Receiver Channel" and "Architecture: Event Builder"). The
writer keeps a write pointer that moves with each word, a commit pointer at
the end of the last complete record, and the merge's read pointer. It
reserves a header slot when a record's first entry arrives, writes the data
words behind it, and writes the header into the slot last, which commits the
record. A record that cannot be completed sends the write pointer back to
the commit pointer, just as the event builder reloads its write pointer from
its last-event pointer on overflow. The interface specification (section
Buffer) lists when a record is dropped and how the loss is reported.

The partition's port flops drive the SRAM write pins directly, so the top
adds no flop stage on the write side. A 256-bit entry is written in one core
cycle, and a lane delivers at most one entry per lane clock (562.5 MHz), so
the write port always keeps up.

Continuing the example, the lane's writer reserves a slot when the first data
word arrives, writes the 16 data words behind it and fills the slot when the
header comes. The frame leaves the capture port as three records of 17, 17
and 2 words, each with ``cap_tlast`` on its last word, possibly with records
of other lanes between them.

Header queue
~~~~~~~~~~~~

The eight oldest committed headers of each lane are kept in flops beside the
lane's SRAMs, 60 bits each (start 7, length 5, stamp 48). A buffer can hold
up to 64 committed records of two words, far more than the queue, and the
headers of the others stay only in the buffer. Whenever the
merge leaves the lane's read port idle, the writer reads the next of them
back and appends it to the queue. Its slot follows from the last queued
record's start and length, because records lie back to back. A record is
therefore never dropped for lack of a queue entry, only for lack of buffer
space or for the other reasons in the interface specification. While the
queue is empty and committed records remain in the buffer, the lane's bound
is not known, and the merge waits for the refill instead of using the lane's
marker time.

Merge
~~~~~

For each lane the merge keeps a bound, which is the stamp of the lane's
oldest committed record if it has one, else the time of its last marker. It
emits the committed record whose stamp is the oldest bound, ties going to
the lower lane number, and compares stamps modulo 2^48. The exact rule is in
the interface specification (section Ordering). Each lane sends an entry on
every lane clock, a marker when it has no word to send, so the merge never
waits on a lane that has nothing to send. A marker cannot overtake a record,
since both travel through the same FIFO.

The select-and-update loop takes two core cycles. That is the length of the
shortest record (a header and one data word), so the merge can retire a
record every second cycle and keep the capture port busy in every cycle. In
the first cycle it compares all 28 pairs of lane bounds. In the second it
picks the oldest and updates the chosen lane's bound. The loop cannot be
pipelined further, because each select depends on the bounds that the
previous one updated. To keep long wires out of it, the merge holds copies
of each lane's two oldest bounds (``head`` and ``next``) in flops at the
centre, and a select moves ``next`` up without waiting on the lane. The
grant then goes out along the strip, and the lane's read port loads the
record's start from its header queue.

Each lane feeds its two copies through one 48-bit bound stamp. In any cycle
the copies take at most one stamp from the lane. The merge decides what to
load from the lane's queue count less the pop in flight, the count that it
already uses for the compare. The writer picks the stamp with its own
registered queue count, in which every pop that has reached it is already
applied.

=========== ============================================= =======================
Count       Copies that can load from the lane            Bound stamp
=========== ============================================= =======================
0 or 1      ``head`` or ``next``, from a header, a        stamp on the port, or
            marker or a refill                            of the refill
2           ``next``, from a header or a refill that      stamp on the port, or
            arrives with a select (``head`` takes         of the refill
            ``next``)
3 or more   ``next``, on a select                         third queued stamp
=========== ============================================= =======================

So ``head`` takes ``next`` when two or more are queued and the bound stamp
otherwise, and ``next`` always takes the bound stamp. The present design
sends both the port's stamp and the third queued stamp of every lane to the
centre. One stamp halves those wires and adds one gate to the writer's path
in cycle 1.

The two counts differ only in the cycle in which a pop is on its way to
the writer, and they pick the same stamp whenever a copy loads. The merge
never selects a lane while its pop is in flight, because the loop takes
two cycles, so a copy then loads only from a refill, a header or a marker.
Its count is then one less than the writer's, and both are below three. In
the cycle of a select no pop is in flight and the counts are equal. The
ordering model checks this in every cycle in which a copy loads.

The port's entry, a header or a marker, may reach the queue and the copies
only while no committed header of the lane waits in the buffer and no
refill read is in flight. Otherwise a committed header is written to the
buffer only and comes back through the refill like the ones before it, and
a marker moves nothing. Without this rule the port's stamp could overtake a
waiting header. Take a lane with eight queued headers and a ninth, R9,
committed while the queue was full. The merge reads the lane's two-word
records back to back, so the lane's read port is busy in every cycle and
no refill runs. At count 2 the merge selects R7 in the cycle in which
header H10 arrives, and ``next`` would take H10's stamp. Two cycles later
``head`` holds H10's stamp, past R9's, and a record of another lane that is
younger than R9 could leave first. With the rule, the port and a refill
never compete for the one stamp, and a lane's records enter the queue in
the order in which they were committed.

The merge issues a read only while the output FIFO's registered free count
covers every word in flight plus one. Up to four words are between the read
address and the FIFO, so a pause of ``cap_tready`` of any length loses
nothing. With ``cap_tready`` high the FIFO holds only a few words, and the
merge keeps reading one word a cycle.

The FIFO's two port registers take turns on the capture port, and six
clock-gated rows hold the words behind them. ``cap_tready`` arrives 470 ps
into the cycle, too late for a clock gate enable, whose gated clock comes a
gate and a buffer ahead of its registers. So a word is loaded only into a
port register that was already free at the start of the cycle, and every
gate enable comes from flops and the write. A pop only flips the port
pointer and clears a valid flag. The freed register is filled in the next
cycle while the other one is on the port, so the port still moves a word
every cycle. For example, with ``cap_tready`` high, register 0 is on the
port and register 1 is being loaded in one cycle, and the two swap in the
next. A word written into an empty FIFO goes straight to a port register and
is on the port in the next cycle, as with a single head register.

Every open record, counted runs of repeated primitives included, is closed
at the latest 128 lane clocks after its first dword and continued in a new
record with its own stamp. A lane's bound therefore moves on at least every
128 lane clocks, which is 853 ns at 6G. Without this rule, a long run of
ALIGN or IDLE primitives on one lane would keep its record open and hold the
merge for all lanes for as long as the run lasted. At 12G and 6G a lane that
sends data continuously fills 16 data words in exactly 128 lane clocks, so
the age limit and the length limit close such a record together.

Read path
~~~~~~~~~

Each half of the strip carries one word bus to the capture FIFO, lanes 0 to
3 from the west and lanes 7 to 4 from the east. Every word is written into
the FIFO at the end of the second cycle after the one in which the merge's
grant flops hold its grant, whichever lane it comes from. Words therefore
arrive in the order in which they were granted, one a cycle, and the merge
counts the words in flight as before.

=================== =============================================================
Stage               Operation
=================== =============================================================
read port (8)       read address beside the lane's SRAMs, loaded from the head
                    entry's start at the pop and stepped once per granted word.
                    In lanes 2 to 5 the merge's address and enables also pass a
                    delay register there, so these lanes read one cycle later
pair stage (2)      256 flops in four 64-bit slices. Takes the word of lane 0 or
                    1 (7 or 6) as it leaves the SRAMs, picked by the two lanes'
                    registered read flags, with a copy of the outer lane's flag
                    for every 16 bits
join (4 x 4 slices) one AO22 cell a bit at each SRAM slice of lanes 2 to 5, fed
                    by the lane's registered read flag and its inverse, one pair
                    of flops for every 16 bits. Puts the lane's slice on the
                    passing bus in place of the pair stage's when the flag is set
half select         2:1 at the FIFO input, from 16 copies of the merge's own copy
                    of the granted lane's top bit, with the word's tags
=================== =============================================================

Each slice of the pair stage stands beside the same slice of lane 1's (6's)
SRAMs, and each join beside its own slice, so the bus stays one word wide at
every point. Lane 0's data runs east slice by slice, and a cut through a
lane's group crosses some slices that have joined and the others that have
not yet, never both copies of one slice.

For example, take a one-word record of lane 0 and then one of lane 2. The
merge's grant flops hold lane 0's header in cycle t, its data word in t+1
and lane 2's header in t+2. Lane 0's SRAMs read the header at the end of t,
and it is in the pair stage at the end of t+1. In t+2 it passes lanes 2 and
3, whose read flags are clear, and enters the FIFO. Lane 0's data word
follows in t+3. Lane 2's header grant is held in lane 2's delay register at
the end of t+2, read at the end of t+3, and joins the bus in t+4, two cycles
after its grant, like the others.

The writer's header refill takes a lane's read port in any cycle that the
merge's read does not, which in lanes 2 to 5 is the delayed read. The refill
data goes only to the writer, and the join ignores it, since the read flag
is set only for the merge's reads. The read pointer moves when the SRAM
reads a record's last word, which in lanes 2 to 5 is two cycles after the
grant rather than one. The writer must move it on the delayed grant, or a
record written into the freed space could overwrite that word before it is
read. The ordering model takes this delay into its pipeline before the RTL
is written, with one of its two lanes reading a cycle late.

The writer's room checks read two registers that step with the pointers,
the words in use (write pointer less read pointer) and the committed words
(commit pointer less read pointer). A rewind copies the second into the
first, and both drop by the record's length plus one on the same delayed
release as the read pointer. At the tile's first placement the subtraction
itself, a carry chain ending in a full adder's weak sum output, sat between
the write pointer and the SRAM write enable and missed by 193 ps. With the
counts in registers the enable is a few gates from the record port.

The read path holds 512 data flops in the two pair stages and about 40 in
the delay registers, against 1,024 in the present pair side registers. The
1,024 join cells and the 256 of the half select replace the 4:1
multiplexer at the centre. Synthesis must keep the join cells, because
joins merged across lanes into one gate would send two words along the
strip to that gate. They stand behind a wrapper (``word_join``) like the
clock gates, with the kit's AO22 cell inside.

Every select of the word path has a flop for each 16 bits, placed with the
16 cells that it drives. The tile's first placement at its locked outline
gave each join slice a single pair of select flops, and the layout's repair
built a chain of 12 buffers (about 470 ps) to reach the 64 cells along the
slice, which cycle 6 cannot afford. The FIFO's choice between its rows and
the incoming word has 17 copies of its flag for the same reason (16 for the
data, one for the tags). The copies cost 152 flops in all, and synthesis
keeps them, as it keeps the port pointer's copies.

Lanes left out and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane that is disabled, in reset or stalled loses only its marker bound.
Its committed records stay in the comparison and leave in stamp order. The
marker bound comes back with the first marker (kind 2) that the lane sends
afterwards. Records of such a lane can be older than records already sent
from other lanes, by at most the time for which it was left out.

A lane whose record port carries no entry for 256 core cycles (241 ns) is
flagged stalled. A running lane sends an entry on every lane clock, at most
6.7 ns apart at 6G, so only a stopped lane clock trips the timer. The stall
drops the lane's open record, and the writer discards the lane's entries
until software clears the flag. Record markers (kind 3) are sent only inside
a record, so the writer can tell whether the stream is inside one. After a
clear, a reset or an enable, it waits for a marker of kind 2 or a header,
which it discards, and starts with the next entry. It never commits the tail
of a record whose start it did not see.

Settings and status
~~~~~~~~~~~~~~~~~~~

The register bank stands at the west end, and each lane's own registers
(``lane_registers``) stand beside its partition's pins. One set of buses
along the strip joins them, so the nets that cross the strip no longer grow
with the number of lanes beyond. Every crossing keeps its present form: a
held word and a toggle, taken through a two-flop synchronizer and answered
by an acknowledge.

The bank keeps LANE_ENABLE and every LANE_CTRL_i as before. Its offer
register puts one lane's settings word (LANE_CTRL_i[23:1] with
LANE_ENABLE[i] in bit 0) on the strip with the lane's number and moves to
the next lane on every APB clock, so each lane is offered its word once in
eight cycles. A lane's registers hold the settings channel that
``config_sync`` holds for it today, and the channel's held word drives
``cfg_data``. The channel takes the offered word only in its own lane's
turn, only while it is idle (its toggle equals the synchronized
acknowledge), and only if the word differs from the held one or a reload is
pending. This is the present rule with the offered word in place of the
register, so the held word stays still from its toggle until its
acknowledge. After the APB reset, and while ``cfg_reload`` is high after a
lane reset, the channel sends the word offered in its next turn. The APB
reset clears every channel's toggle but keeps its held word, so a
destination whose acknowledge was 1 sees the toggle fall during the reset
and takes the word it already has. The reset values thus reach the core and
every lane only with that reload, and never early on some of them.

For example, software writes LANE_CTRL_5 in an access cycle at whose end
the offer register takes lane 2's word. Lanes 3, 4 and 5 follow in the next
three cycles, lane 5 with the new word, and lane 5's channel flips
``cfg_toggle`` at the end of the cycle after that. That is four cycles after
the access cycle, where the present design takes one.

A lane's registers also take its status snapshot (``status_data`` under
``status_toggle`` and ``status_ack``) as the bank does today, on the APB
clock. A read of LANE_STATUS_i, LANE_DROPS_i or STALL puts the register's
word number (``apb_paddr[6:2]``) on the strip. Lane i's registers answer
LANE_STATUS_i and LANE_DROPS_i with the whole word and STALL with their
stall flag in bit i. Each lane adds its answer to a 32-bit return bus that
runs from lane 7 to the bank through one AND-OR cell a bit in every lane,
and the bank's read multiplexer takes the bus in place of its own snapshot
registers. Outside a status read the word number is 0 (ID, which the bank
answers itself), so the bus is 0. The chain's cells stand behind a wrapper
(``return_join``, the kit's AO21 cell), because synthesis could otherwise
merge the eight stages into one gate and bring all eight words to it.

A read still completes in its access cycle. Lane 7's registers lie up to
750 um from the bank, and the path from the address port flop to the
``apb_prdata`` flop takes 100 ps in the flop, 110 ps to decode, 450 ps out,
110 ps for the lane's match, 440 ps through eight chain cells, 450 ps back,
165 ps in the read multiplexer and 30 ps of setup. These 1,855 ps leave
about 3,000 ps of the 4,850 ps that an APB cycle has after its uncertainty.
The offered word reaches lane 7 and is compared with its held word in
about 1,100 ps.

The core status snapshot (each lane's lost and filtered counts and stall
flag, 264 bits) is split by lane in the same way but still taken whole.
Each lane's 33 bits are held on the core clock in its ``status_hold`` and
captured on the APB clock in its registers, both beside the partition. The
snapshot's toggle and acknowledge stay at the west end, in ``u_core_status``
and the bank. One enable from ``u_core_status`` loads all eight held parts
in one core cycle, and one enable from the bank captures all eight in one
APB cycle, so every read returns what it returns today. The core enable
reaches lane 7 in about 700 ps of the core cycle's 913 ps (a flop, two
gates, 750 um and the clock gate's setup).

The core's settings channel (lane enables, filter and stall clears) stays
at the west end with ``u_core_settings``, and its outputs still run to each
writer. The west end gives up about 980 flops to the lanes: the held
settings words (192), the lanes' status snapshots (256) and both sides of
the core status snapshot (528).

The interface specification and the partition see the changes of this
plan (the settings and status buses, the read and header paths and the
time base's copy registers) as follows.

============================================ ================================================
Item                                         After this change
============================================ ================================================
register map, fields and reset values        unchanged
APB access latency                           unchanged for every register
values read from LANE_STATUS_i,              unchanged, from the same handshakes on the
LANE_DROPS_i and STALL                       same clocks, the core snapshot taken whole
partition ports and their clocks             unchanged
partition's record port budget               output 450 ps (was 300 ps), since the port
(``rec_*``)                                  also feeds the merge's copies through the
                                             writer's stamp select (see Port budgets)
other partition budgets                      unchanged
record stamps (time base's copy registers)   one count smaller than before for the same
                                             dword arrival, because the time at the
                                             partition pins trails the time base by two
                                             core cycles instead of one
write to a lane's settings, channel idle     ``cfg_toggle`` flips 2 to 9 APB cycles after
                                             the access cycle, against 1 before
write during a transfer                      sent in the lane's first turn after the
                                             acknowledge, up to 8 APB cycles later
reload after a lane reset or the APB reset   sent in the lane's next turn, up to 8 APB
                                             cycles later
LANE_ENABLE written for several lanes        the lanes' toggles flip in turn, one lane a
                                             cycle, instead of in one cycle
settings write, then a status read           no order is promised, as before, and the
                                             status can show the old setting up to 40 ns
                                             longer
============================================ ================================================

The outcomes that the interface specification gives for a write during a
transfer and for a write that meets a reload (section Collisions on one
resource) still hold, because the latest value reaches the lane in both.
Its sentence that such a write is sent when the transfer ends (section
Registers) becomes "in the lane's first turn after the transfer ends".

Clocks and modes
----------------

================================= ============ ========== ================= ===========
Clock (SDC name)                  Source       Period     Uncertainty       Levels
                                                          setup / hold
================================= ============ ========== ================= ===========
``core_clk``                      chip PLL     941 ps     28 / 8 ps         both
``lane_rclk`` (partition),        PHY          1,777 ps   45 / 8 ps         both
``lane_rclk_0`` to ``_7`` (tile)
``apb_clk``                       management   5,000 ps   150 / 8 ps        top
``scan_clk``                      tester       10,000 ps  150 / 8 ps        both
================================= ============ ========== ================= ===========

All four clocks are asynchronous to each other. The lane clock is recovered
by the PHY with spread spectrum down to -5,000 ppm, and 1,777 ps is its
shortest period, at 24G. The targets give no uncertainty for the scan
clock, and we use the APB value of 150 ps for its setup.

========= ============== ============ ========== =========================
Rate      Line rate      Lane clock   Period     Payload dwords per clock
========= ============== ============ ========== =========================
24G       22.5 Gbaud     562.5 MHz    1,778 ps   1.07 (256 of 300 bits)
12G       12 Gbaud       300 MHz      3,333 ps   1
6G        6 Gbaud        150 MHz      6,667 ps   1
========= ============== ============ ========== =========================

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, and a clock mux at each functional clock input of each
level selects ``scan_clk``. There is no separate capture mode in this
release. Clock gates sit throughout the design, each with a test enable
driven by ``scan_en``.

Resets
------

Each functional clock has its own reset pin (``core_rst_n``,
``lane_rst_n_<i>``, ``apb_rst_n``), asynchronous and active low. Each domain
synchronizes its own reset, which asserts at once and releases on the
domain's clock. The synchronizer flops are the kit's set-reset flop behind the
``reset_sync`` wrapper. They stay off the scan chains and their outputs are
held inactive in ``test_mode``. All other flops use a synchronous reset
from these synchronizers, because no ASAP7 scan flop has an asynchronous
reset. A synchronous reset acts only at the next edge, so the port outputs
that signal a transfer (``cap_tvalid``, ``apb_pready`` and ``apb_pslverr``)
are gated with their synchronizer's output, which asserts with the pin.

A copy of a reset that enters another domain (each lane reset into the core
domain, the core reset into each lane domain) passes through a two-flop
synchronizer on that domain's clock. It asserts and releases synchronously
there. Only a domain's own reset asserts asynchronously inside it, and no
running logic ever sees a reset edge that is not aligned to its clock.

The lane FIFO's two sides reset together by a handshake. From its own reset
on, the core side holds its read side empty until the lane side has
acknowledged, through a synchronized signal, that it has emptied its write
side. A lane reset reaches the core side through the same acknowledge, so
only on lane clock edges. A core reset while a lane's clock is stopped
therefore keeps its FIFO's core side in reset, and the lane counts as in
reset, until its clock runs again. A lane reset asserted while the clock is
stopped is not seen there, and the stall timer flags the lane (see Lanes
left out and stalls). Neither side can
read entries that the other side left from before a reset.

What a reset of one domain alone does at the ports is given in the interface
specification (section Resets). In short, a core reset restarts the time
base and makes every lane drop its open record and its stamp pipeline, so no
record carries a stamp from before the time base restarted. A lane reset
drops that lane's open record in the top and leaves its committed records to
leave in order. After any reset the merge takes a lane back at its first
marker, and the settings of every domain that was reset are reloaded whole.
No port accepts a transfer while the logic behind it is in reset.

Sizes and margins
-----------------

All figures in this section are estimates. The first synthesis and
placement records replace them.

Throughput
~~~~~~~~~~

The capture port moves one 256-bit word per core cycle, 1,062.5 million
words a second. Eight lanes at 24G carry 19.2 Gb/s of payload each, 600
million dwords a second. Packed eight to a word with a header for every 16
data words, that is about 80 million words a second per lane and 640 million
for the tile, 60% of the port. The rest leaves room for short records,
partly filled last words and primitive records. A lane that records every
primitive produces more records than its FIFO can carry, two entries a
record against one entry a lane clock, and the lane counts what it cannot
queue (see Lane partition). The workload run must show that the port moves
a word in at least 99% of the core cycles in which ``cap_tready`` is high
and a committed record waits (``bench_capture_words_pct``).

Lane FIFO depth
~~~~~~~~~~~~~~~

The lane FIFO is written at most once a lane clock (562.5 MHz) and read once
a core cycle (1,062.5 MHz) while it holds an entry. An entry becomes visible
to the core side within three core cycles (2.8 ns), and the freed place is
seen by the lane side within three lane clocks (5.3 ns). The lane side thus
sees at most six entries in use, and 8 entries never fill.

Buffer occupancy while one lane holds the merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest time that one lane can hold back the others is its longest open
record, 128 lane clocks, plus the FIFO and write latency. At 6G with
spread spectrum that is about 870 ns. A 24G lane writes about 80 million
words a second of frame records, which is 70 words in that time, 55% of its
128-word buffer. Frame traffic therefore never overflows a buffer because
another lane is slow. A busy lane that records primitives can overflow its
own buffer, and the loss is counted.

Area
~~~~

We size each level from its flop count, at 0.36 um2 a scan flop
(``SDFHx1`` is 0.3645 um2) and 0.09 um2 for any other cell, a two-input gate
plus its share of buffers. Utilization is placed cells and macros over the
level's own area, 58% in a partition and 52% at the top.

=========== ======= =========== =========== ============= ==================
Level       Flops   Other cells Cell area   Macros        Level area
=========== ======= =========== =========== ============= ==================
partition   5,300   18,700      3,600 um2                 6,200 um2 at 58%
top         8,500   10,000      4,000 um2   8,990 um2     25,000 um2 at 52%
tile        50,900  159,600     32,800 um2  8,990 um2     74,600 um2
=========== ======= =========== =========== ============= ==================

In a lane the FIFO alone is 2,064 flops (8 entries of 258 bits) and the
record port 260. The rest is the decoders, the stamp pipeline and the record
builder. At the top the header queues are 3,840 flops (8 lanes, 8 entries of
60 bits), the output FIFO 2,130 (8 words of 256 data, last and user bits,
with its pointers), the read path about 560, and the merge's copies of the
lane bounds 768. Pointers, counters, the time base and the register bank
make up the rest. The 32 SRAMs are 8.36 x 33.6 um each, 8,990 um2 in all.

Size
~~~~

The figures below are measured on the routed layouts of the current RTL,
the partition of run ``signoff_07_lane`` and the top of run
``route_22_tile``, and they replace the first estimates of 24,000 cells a
lane and 18,000 at the top. The breakdown by unit and by layout step is
generated by ``make size-report`` into the document "Hunter-CAP size
breakdown", from which these figures are taken.

A lane synthesizes to 27,420 cells (4,325.2 um2), 7,421 of them flops.
Three units hold three quarters of the flops: the lane FIFO (2,108), the
record builder (1,804) and the Reed-Solomon decoder (1,578). After routing
the lane holds 31,079 cells and 5,251.1 um2: 2,027 hold buffers (2.85% of
the cell area), 1,040 repair buffers, 421 port buffers, 318 clock tree
buffers and 25 clock gates, besides 1,179 tap cells. The flops are half of
the lane's cell area.

The top synthesizes to 36,164 cells (5,409.4 um2), 10,040 of them flops.
The eight record writers hold 5,512 flops (689 each), the capture output
2,128, the merge 849, the read path 708, the eight time-base copies 384
and the APB registers 266. After routing the top holds 57,488 cells and
8,225.1 um2: 9,170 repair buffers (10.15% of the cell area), most of them
for slew and wire length along the strip, 9,368 hold buffers (10.00%),
1,135 clock tree buffers, 756 port buffers and 172 clock gates, besides
2,423 tap cells. Of the 2,088 tie cells, 2,048 hold the SRAMs' write mask
pins. The top's synthesized count lies 164 cells over the ceiling of
36,000 that the sign-off limits set, after the select copies and fill
registers that the first placement at the outline asked for; it stands on
the pending list.

We therefore plan the sizes below. The tile comes to about 306,000 routed
cells and 32 SRAMs, against the 210,000 of the first estimate. The function
is unchanged, and about 50,000 of those cells are the hold, repair, clock
tree and port buffers that the layout adds.

=========== ========================= =========================
Level       Cells after synthesis     Cells after routing
=========== ========================= =========================
partition   27,400 (4,300 um2)        31,100 (5,300 um2)
top         36,200 (5,400 um2)        57,500 (8,200 um2)
tile        255,500                   306,100
=========== ========================= =========================

Outline and partitions
~~~~~~~~~~~~~~~~~~~~~~

The tile sits between the PHY row to the south and the capture memory
writer to the north, which makes it about 5.5 times as wide as it is tall.
The first estimate, 74,600 um2 at 5.5:1, gave 640 x 117 um with partitions
of 79 x 78 um at an 80 um pitch. The measured areas moved both, and the
derivation under "Lane pitch and outline" below replaces it.

================ ========================== ======================================
Region           Size                       Contents
================ ========================== ======================================
port strip       770 x 3 um, south          port buffers of the PHY pins
partitions       8 of 95 x 94 um, pitch 96  lanes 0 to 7, west to east, 1 um
                 um                         channels
buffer strip     770 x 39 um, north         32 SRAMs in two rows and the top's logic
================ ========================== ======================================

The channels are well under the 10 um limit, because the top routes over
the partitions on M6 and M7 and needs no room between them.

Strip height against the SRAM height
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs must stand upright in the strip with their long edge north-south,
which needs 33.6 um plus a 0.45 um halo at each end, 34.5 um in all. The
strip's height is the top's area less the port strip (1,920 um2) and the
channels (seven of 1 x 78 um and a half channel at each end, 624 um2), over
the tile's width:

  (25,000 - 1,920 - 624) / 640 = 35.1 um

That leaves 0.6 um over 34.5 um, and rounding the outline up to 117 um
gives 36 um. At a width of 640 um, the strip stays at 34.5 um or more while
the top's own cells come to at least 3,810 um2 at 52%, 5% under the
estimate. If the first synthesis gives less, or the strip comes out under
34.5 um for any other reason, the SRAM arrangement is redesigned before the
floorplan scripts go further. The outline is fixed at RTL freeze.

The strip holds the SRAMs (267.5 um of its width), a lane column of about 35
um for each lane, and a gap of about 90 um at the centre. The centre holds
the merge, the time base and the output FIFO, about 1,900 um2 of cells. The
four SRAM groups of each half then sit in slots of about 69 um, up to 40 um
from the centre of their lane.

The upright row did not route at the outline of the die-area goal, and the
SRAMs now lie turned in two rows (see Floorplan), which needs 16.7 um of
the strip and leaves both channels to the top's logic and buses.

Latency allocation
~~~~~~~~~~~~~~~~~~

A record takes at most eight core cycles from its header's entry on the
partition's record port to its header word on the capture port. We allocate
them as below. A core cycle leaves 913 ps after setup uncertainty. We count
100 ps for a flop's clock-to-output and 30 ps for its setup at the slow
corner, 55 ps for a simple gate, and about 60 ps per 100 um for a wire on M6
with repeaters (11.9 ohm and 0.18 fF per um). The SRAM gives its read data
240 ps after its clock, 218 ps in its typical-only view plus the 10% derate
that sign-off applies to such a view, and needs 55 ps of setup on the same
basis. The SRAM figures are therefore estimates too.

===== ======================================== =========== ====== ========= =======
Cycle Work                                     Place       Gates  Longest   Slack
                                                                  wire      (ps)
===== ======================================== =========== ====== ========= =======
1     header from the port flops to the SRAM   lane        3      370 um    376
      write pins and the header queue, bound   group,
      stamp to the merge's copies              centre
2     modular compare of all 28 lane pairs     centre      10     local     213
3     select and update, grant flops           centre      6      local     433
4     grant along the strip, read address to   strip       2      350 um    438
      the SRAMs of lanes 0, 1, 6 and 7, and
      to the delay registers of lanes 2 to 5
5     SRAM read of lanes 0, 1, 6 and 7 into    lane        1      96 um     530
      the pair stages, delayed read address    groups
      to the SRAMs of lanes 2 to 5
6     SRAM read of lanes 2 to 5, joins and     strip,      4      335 um    267
      the pair stage's word along the strip,   centre
      half select, FIFO write
7     port register through the 2:1 port       centre      1      local     258
      multiplexer onto the capture port
8     spare
===== ======================================== =========== ====== ========= =======

Cycle 1 has one gate more than before, the writer's select of the bound
stamp, and its longest wire is lane 0's stamp, whose pins lie at the west
end of its partition's north edge, 370 um from the merge. In the top the
stamp takes three gates (165 ps), 370 um of wire (222 ps) and the copy's
setup (30 ps), 417 ps in all. With the partition's expected 120 ps from
its port flop to its pin, that leaves 376 ps. The record port's output
budget (see Port budgets) is derived from this path. In cycle 4 the
grant reaches lane 0's read port, 350 um from the merge, since lane 0's
group now stands over its partition's centre. In cycle 5 the pair stage's
path is the SRAM's 240 ps, a lane pitch of wire from lane 0's slice to lane
1's (58 ps), one join and the setup, and the delayed address of lanes 2 to 5
(a flop, two gates and 20 um into the SRAM's setup) keeps 636 ps. Cycle 6
has two paths through the same four gates (two joins, the half select and
the FIFO's write multiplexer). From the pair stage in lane 1's group to the
far side of the FIFO is 335 um, which leaves 362 ps. From lane 2's first
SRAM it is 260 um, but the path starts with the SRAM's 240 ps and leaves 267
ps, the figure in the table.

In cycle 6 the word goes straight into a free port register of the FIFO
when the FIFO is empty. In cycle 7 one of the two port registers drives the
capture port through a 2:1 multiplexer, whose select comes from eight
copies of the port pointer, one for each 32 data bits. The path is the
pointer copy (100 ps), one buffer stage for its 32 loads (55 ps), the
multiplexer (55 ps), 20 ps of local wire and the 425 ps output budget, 655
ps in all, which leaves 258 ps. A single pointer with 258 loads would need
two buffer stages and leave 203 ps. The compare in cycle 2 is the
tightest stage, and it has no long wire. The record still reaches the
capture port in cycle 7, as before. The time base's copy register at each
partition delays every lane's time by one core cycle alike. That moves no
record's order and is not part of this count, but every stamp is one count
smaller than before for the same dword arrival, and the stamps are data on
the capture port. The interface specification (section Records) defines
the time at the pins as the time base's count two cycles late, and the
testbench's reference model follows it.

Where a stage cannot make its cycle with its wire, we schedule clock
latency rather than add a cycle. The candidates are the SRAM read clocks
(early) and the flops of the pair stages and the merge (late), each by at most
150 ps. The SRAM write clocks are scheduled 40 ps early from the start,
which covers the SRAMs' hold without a buffer on each write pin (see Hold
buffers). We keep a table of intended and achieved latency at the slow
corner for each macro and each scheduled register group, each within 15 ps
of its intent.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. Every
tile input and output has a flop at the port except ``cap_tready``, which
reaches only the D pins of the output FIFO's port pointer, valid flags and
free count, so its budget never reaches the merge or a clock gate. The
capture outputs (``cap_tdata``, ``cap_tlast``, ``cap_tuser`` and
``cap_tvalid``) are the exception on the output side. Each of them comes
from one of the FIFO's two port registers through a 2:1 multiplexer
selected by a copy of the port pointer, so the port check sees two
registers behind each of these pins, and the pointer copies count as port
registers too. ``cap_tvalid``, ``apb_pready`` and ``apb_pslverr`` also pass
one gate with the output of their domain's reset synchronizer, whose second
flop then counts as a port register as well. The tile's budgets are given in the integration notes
(section Ports). The partition's budgets follow from them and from the
top's wire.

===================================== ============ =================================== ===================
Partition port                        Clock        Top's share                         Partition budget
===================================== ============ =================================== ===================
``lane_rx_data``, ``lane_rx_rate``    lane_rclk    30 ps through the port strip        input 650 ps
``time_gray[47:0]``                   crossing     arrivals at the partition pins      0 to 150 ps from
                                                   within 250 ps                       pin to first stage
``rec_valid``, ``rec_kind``,          core_clk     450 ps to the SRAM pins, the writer  output 450 ps
``rec_data``, ``rec_lane_reset``                   and the merge's bound copies        (hold 0)
``cfg_data``, ``cfg_toggle``,         crossing     1,100 ps from the APB-side flops    600 ps
``status_ack``
``status_data``, ``status_toggle``,   crossing     4,300 ps to the APB-side flops      600 ps
``cfg_ack``, ``cfg_reload``
``lane_rst_n``                        asynchronous 30 ps through the port strip        300 ps
``core_rst_n``                        asynchronous 700 ps from the tile pin              300 ps
``scan_in[3:0]``, ``scan_out[3:0]``   scan_clk     1,000 ps from and to the west pins  input and output
                                                                                       5,500 ps
===================================== ============ =================================== ===================

The PHY input budget at the tile is 620 ps. The data crosses the 3 um port
strip to the partition's south edge with at most one buffer, which we allow
30 ps, so the partition gets 650 ps. That still leaves 1,777 - 45 - 650 =
1,082 ps for the port flops, which sit at the pins.

The Gray bus must reach every lane with under 400 ps of skew across its bits
and across lanes. The Gray value changes one bit per core cycle (941 ps), so
with that skew each lane samples either the current count or the one before,
never a mix. The top delivers all 384 bits (48 bits to each of 8 lanes) to
the partition pins within a window of 250 ps, counted from the core clock at
the tile pin. Inside a partition each bit takes 0 to 150 ps from its pin to
its first synchronizer stage, which sits at the north edge. The two windows
add to 400 ps. These paths are bounded by a maximum delay with the clock
latency ignored and have no hold check.

The far lanes are about 320 um from the Gray register at the centre and the
near ones about 40 um, and with one register driving every lane the routed
tile spread the arrivals to 420.7 ps (``check-gray-skew`` on
``route_06_tile``). So the Gray register drives one 48-bit bus along each
half of the strip, and a copy register (``time_copy``) beside each
partition's pins drives that lane's ``time_gray``. The long hop from the
centre to a copy is an ordinary core-clock path with a full period. The
skew at the pins is then the clock skew between the eight copies plus a
short wire from each copy. The copy adds one core cycle, the same for every
lane, so the time at every partition's pins trails the count in the time
base by two cycles (the Gray register and the copy).

The copy registers have no reset. With one, synthesis shared the term
``rst ? 0 : gray`` between the copies of several lanes, and the path from the
reset synchronizer ran through the reset's buffer tree and that shared gate
before the 330 um hop to a far copy. Without it, each copy's input is the
Gray register alone. The Gray register is cleared in reset, so the copies
reach 0 one edge later, still inside every core reset, and the time at the
pins after the release is unchanged (the interface specification, section
Records, lists the values around a reset).

The record port drives the SRAM write pins, the writer in the lane group
above and, through the writer's stamp select, the merge's bound copies at
the centre. The output budget is the time that the top needs from the
partition pin on the longer of two paths. To the SRAM it is up to 80 um of
wire (60 ps), two gates of write control that set the enable and choose
between the header slot and the write pointer (110 ps), the SRAM's setup
(55 ps) and the 40 ps early write clock, 265 ps in all. To the copies it is
the writer's stamp select and the copy's load multiplexer (three gates, 165
ps), 370 um of wire from lane 0 (222 ps) and the copy's setup (30 ps), 417
ps in all. We set the budget at 450 ps, which covers the stamp path and the
few hold buffers that remain. The partition then has 941 - 28 - 450 = 463
ps for its port flop's clock-to-output and the wire to its pin, of which it
needs about 120. The top adds any hold delay on these paths, so the
partition's hold budget is 0. The earlier budget of 300 ps covered only the
SRAM path, and a partition that used all of its 613 ps would have left the
stamp path 117 ps short.

A held word with a toggle needs its data settled within one period of the
destination clock after it was launched, because the toggle takes at least
that long through its synchronizer. Into a lane that is 1,777 ps, shared as
600 ps inside the partition and 1,100 ps in the top. Towards the APB clock it
is 5,000 ps, shared as 600 ps and 4,300 ps. The top's flops on both sides now
stand beside the partition's pins (see Settings and status) and use about
150 ps of either share. The shares stay as they were set when the bank drove
lane 7 over about 640 um, so the partition keeps its budgets. The resets
are bounded only to keep their wires short, and the scan ports take 45% of
the scan period at the tile pins (4,500 ps each way, as APB takes 2.25 of
5 ns) plus 1,000 ps of the top's wire to the farthest partition. For a
crossing, reset or scan port the partition's figure is a maximum delay from
the pin to the first synchronizer stage or capturing flop, or from the
launching flop to the pin.

Clock insertion
~~~~~~~~~~~~~~~

Insertion is counted from the tile pin to any register or macro clock pin
through the hierarchy, and skew outside the scheduled offsets. Every
scheduled offset counts inside the limit, so a group scheduled late must
still reach its registers within 595 ps.

=================================== =========== ================================
Share of the core clock's 595 ps    Budget      Measured
=================================== =========== ================================
tile pin to a partition's pin       280 ps      252 ps at the clock tree stage
                                                (SLVT trunk, route_06_tile's
                                                placement)
partition pin to its registers      200 ps      150 to 177 ps (SLVT tree, the
                                                partition at its 58% outline)
reference: the partitions' mean     480 ps      about 415 ps
register arrival
top's taps and their trees          to the      each group within 10 ps of the
                                    reference   reference after balancing
late offsets, at most               100 ps      none scheduled
routed error left after the ECO     15 ps
=================================== =========== ================================

The core clock enters at the north centre. Its mux and root buffer stand
at the port, a drop of about 40 um reaches the spine just above the
partitions, and a binary tree of BUFx16f on M6 and M7 at twice the width
and spacing splits the spine into one leaf over each partition's pin, about
340 um away at lanes 0 and 7. That is six buffer levels, and in SLVT each
takes about 40 ps with its wire, against 55 to 60 ps in RVT, which put the
partitions' pins at 358 ps before. Inside a partition the core clock passes
its clock mux and three or four levels of SLVT buffers to about 700
registers, 150 to 177 ps.

The top's own registers and SRAMs are balanced to the reference, the
partitions' mean register arrival, so that the 100 ps skew holds across
the hierarchy. Their taps on each leaf arrive about 30 ps after the
partitions' pins, which leaves the tap trees about 130 ps. The tree stage
balances each group 25 ps early on estimated wires, since the routed wires
below the taps came out 10 to 50 ps later than estimated in route_06_tile.
An ECO stage on the routed database then measures each group on extracted
wires and delays it to the reference. Each delay is the one of three
buffer sizes (BUFx4, BUFx6f, BUFx12f) that ends nearest the reference,
since one size alone (BUFx4, 25 to 35 ps a step) left groups 9 to 14 ps
early or as far late. The last ECO round balances the SRAM taps once more, on the arrival
midway between early and late, as the latency table counts it. There a
write tap is moved only when it is over 10 ps early: each ps that a write
clock comes later costs hold on its four SRAMs' write inputs, and in
route_21_tile the round had delayed two write taps that were 5 to 9 ps
early by about 11 ps, for 234 hold cells. A read tap is moved when over
5 ps early, since a later read clock costs no hold. A group that still
comes out late cannot be mended there, and is listed.

=============== =============== ============== ================== =========
Clock           Tile limit      Top's share    Partition's share  Skew
=============== =============== ============== ================== =========
``core_clk``    595 ps          280 ps to the  200 ps             100 ps
                                pins, then the
                                reference
``lane_rclk``   350 ps          40 ps          260 ps             80 ps
=============== =============== ============== ================== =========

A lane clock goes from its tile pin straight across the port strip into its
partition, which has no other lane-clock load in the top. The tile's port
buffer and the strip took 34 ps in route_06_tile. Inside the partition the
lane clock passes its mux and an SLVT tree to about 6,700 registers, 197 to
229 ps at the 58% outline, so the lane clock totals about 265 ps.

IR drop
~~~~~~~

The static IR-drop limit is 3% per rail. A partition's supply pins sit on
the top's grid, so the drop inside a partition adds to the drop in the top.
We share the limit as 1% inside a partition and 2% in the top. The
partition's current spreads from M5 straps over at most half a strap pitch,
while the top carries the whole tile's current from the bumps through the M8
and M9 mesh and the via stacks, which is why the top gets the larger share.
A partition is analyzed alone, with its supply pins as ideal sources. The
top is analyzed with the bumps as sources, each SRAM at 2.5 mW (80 mW for
all 32), and each partition as the load of its own workload power.

Note that the sign-off does not count the SRAMs that way. Its power setting
for the SRAM adds the 2.5 mW to the power that the SRAM's own Liberty view
gives at the workload's activity (5.85 mW), so each SRAM draws 8.35 mW in the
top's analysis, 267 mW for all 32 (``signoff_05_tile``). The top's drop that
the sign-off reports is therefore taken at more than three times the SRAM
power that the requirements assume, and no run measures the drop at 2.5 mW
an SRAM. We design the grid to meet 2% at the sign-off's power anyway.

Hold buffers
~~~~~~~~~~~~

Hold buffers are limited to 8% of cell area in a partition (about 290 um2)
and 10% at the top (about 400 um2). The top's largest hold load is the SRAM
write side, 2,304 pins (32 SRAMs with 64 data, 7 address and one enable pins
each, the write mask tied high). The SRAM's view asks for 50 ps of hold at
every corner. At the fast corner the partition's port flop gives about 40 ps
of clock-to-output and the wire a few more, against the 50 ps, the 8 ps of
hold uncertainty and the variation between the two clock branches. With the
write clock balanced to the partitions, each pin would need about 35 ps
more, one ``HB4xp67`` (0.10 um2) each, 235 um2 in all, more than half of the
top's budget. With the write clocks 40 ps early these pins need almost
nothing, and the 40 ps of setup that this costs is already in the record
port's output budget. The paths from the partitions' port flops into the
merge's bound copies, which may be scheduled late, and the scan chains take
the rest of the budget. The first placement's hold repair gives the real
figure.

The router's hold repair also pads, by default, ends that already meet its
hold margin. In ``route_22_tile`` that left 1,309 hold buffers on SRAM
write data pins that still had 30 to 70 ps of hold slack at the end, and
the global route stage alone added 2,933 hold cells where 290 met the same
margin (``runs/hold_01_padding.rst``). The top's repairs therefore pad no
end that meets the margin; the partition keeps the padding it was signed
off with.

Scan chains
~~~~~~~~~~~

=========== ======= ===================== =============================
Level       Chains  Flops (estimate)      Longest chain (estimate)
=========== ======= ===================== =============================
partition   4       5,300                 about 1,330
top         4       8,500                 about 2,130
=========== ======= ===================== =============================

One load of the longest chain takes about 2,130 cycles of ``scan_clk``,
21.3 us. The count of four chains per level is fixed by the tile's 36 scan
ports, so the top's chains are longer than the lanes'.

Floorplan
---------

The tile lies between the PHY row (south) and the capture memory writer
(north). Lane i's PHY pins sit on the south edge at lane i's pitch, lane 0
westmost, in bit order, and the PHY's lane pitch must match the partition
pitch of 96 um. The capture port, ``core_clk`` and ``core_rst_n`` are at the
north centre. APB and the test ports are at the west end.

The outline follows from the placed areas of the first placements. The
tile is eight lane pitches wide, and its height is the 3 um port strip, a
partition, a 1 um channel and the north strip, inside core margins of
1.08 um. A lane places about 5,050 um2 of cells with scan and repair
(4,809 um2 from synthesis with scan, plus 5%), which at 58% needs
8,710 um2 of core. The top places about 9,030 um2 of its own cells beside
8,989 um2 of SRAMs, which at 52% needs about 34,650 um2. That area is
spread over the whole width, so the north strip is about the top's area
over the width, less the port strip, the channel and the slivers between
partitions, about 5 um in all. A wider pitch therefore makes both the
partition and the strip lower. For example, at the planned 80 um pitch
the partition is 113 um tall, the strip 49 um and the tile 3.8:1. The
pitch that gives 5.5:1 is found as follows.

============================== ========== ========== ==========
Lane pitch                     80 um      94 um      96 um
============================== ========== ========== ==========
partition (die)                79 x 113   93 x 96    95 x 94
north strip                    48.9 um    41.1 um    40.3 um
tile                           642 x 168  754 x 143  770 x 140
aspect                         3.8:1      5.3:1      5.5:1
============================== ========== ========== ==========

We take 96 um. The partition's core is then 93.9 um wide (the pitch less
the 1 um channel and two margins of 0.54 um) and 92.9 um tall. The north
strip of 40.3 um is above the 34.5 um that the SRAMs need standing
upright. They lie turned all the same, for the routing along the strip
(see below).

At RTL freeze the outline became the specification's die-area goal of at
most 105,800 um2, for partitions of 94.99 x 91.78 um at their own 58%. At
770.2 um wide that allows 137.37 um, or 500 rows of 0.27 um (a die of
770.2 x 137.16 um). The tile is laid out at 485 rows, a core of 130.95 um
and a die of 770.2 x 133.11 um (102,522 um2), where the top's placed cells
and SRAMs come to 51.13% of its own area (see below). The port strip
rounds up to 3.24 um, so the partitions stand from y = 4.32 to 96.10 um.
Above the 1 um channel the north strip has 35.15 um of rows (96.88 to
132.03 um). The two SRAM rows take 16.72 um of it.

The top's own area at 500 rows is its core (768.04 x 135.0 um) less the
eight partitions (94.99 x 91.78 um each), 33,940 um2. Before the
changes of this plan its cells and SRAMs came to about 18,019 um2, 53.1%
of that area. The read and header paths change the top's cells by about
-90 um2, the time base's copy registers by about +140 um2, and the settings
and status buses, with 35 flops (the offer register and a reset flop in
each held part) and about 290 other cells net, mostly the return bus's
cells, by about +40 um2. That gives about 18,109 um2, or 53.4%, against the
specification's 52%. The outline cannot take it, because one more row gives
a die of 770.2 x 137.43 um (105,848 um2), over the die-area goal. The first
placement of the top at this outline replaces the estimate (see
Estimates). If it confirms more than 52%, the top's own cells must come
down by the excess, about 460 um2 at this estimate, before the outline or
the partitions change. The first places to take it from are the
placement's repair growth and the hold buffers, which the early SRAM write
clocks are meant to keep low. Whatever remains is listed as a miss of the
utilization target with its figure. Neither the die-area goal nor the
partitions' own 58% gives way. The first placements at 500 rows came to
53.29% with the SRAMs turned and lane regions, and to 46.19% once the
regions and the repair's noise cures had gone (6,681 um2 of cells). At 485
rows the same placement comes to 51.13%.

The eight partitions stand in a row above the 3 um port strip, all in R0.
Each takes its PHY pins and ``lane_rclk`` on its south edge, in bit order
under the tile pins. The record port, ``time_gray``, ``core_clk``, the
settings and status ports and the scan ports are on its north edge.
Partitions route on M1 to M5. The top routes to M7 and crosses the
partitions on M6 and M7. M8 and M9 carry power only.

Rows across the partitions' band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tap insertion cuts the rows that lie within the 1 um macro halo. The
channels between partitions are 1.014 um wide, and the band's two ends
0.552 and 0.504 um, so up to release 1.0 no row stood at any of the 348
row positions from 1 um under the partitions to 1 um over them (340
across the partitions and four in each halo). The tile's 581 rows stood at
the other 137 positions. The sign-off command's placement check stops on
such a row table, and with a row at every position it judges the tile
(``runs/route_23_tile.rst``). Two forms were weighed.

(a) Row pieces in the channels. Each of the seven channels gets a piece at
each of the 348 positions, made by the floorplan stage after the halo cut
and before tap insertion, one whole site clear of either partition: 16
sites (0.864 um) in six channels and 15 in the one whose sites fall less
evenly, 2,436 pieces in all.

(b) Rows across the band under the partitions, kept free by blockages. The
tap insertion cuts the rows under every macro before it places a tap, and
the grid generator draws rails along every row, so such rows would survive
only if both were undone by hand. Their M1 and M2 rails would cross the
partitions' abstract, which obstructs M1 to M5 over the whole partition,
and no cell could use them. This form was not taken.

Form (a) was taken, for these reasons:

* Pin access and DRC. The partitions' pins are all on their north and
  south edges (418 and 116 M5 pins), none on the east and west edges that
  face the channels. A piece stands 0.054 to 0.102 um clear of the
  partitions' outlines, and a partition's own rows and cells stand 0.54 um
  inside its outline, so a piece's cells keep at least 0.59 um from any
  shape of a partition on M1 and M2 and from its implants.
* Rails. The M1 and M2 rails run along each piece. The partitions' grid
  keeps the top's grid 0.5 um from their north and south edges only, where
  the pins are (it kept 0.5 um on all four sides before), so the rails
  reach the ends of the pieces. Each channel carries a VSS and VDD pair of
  M5 straps (0.12 um wide, 0.072 um apart) down its middle, 0.35 um from
  either partition, with via stacks down to the rails at every row and up
  to the M8 straps that cross the channel, 15 of each net. The pairs are
  cut back to the channel rows' height. Drawn over the whole core
  (``route_23_tile``), they also ran through the strips, where they serve
  no row of their own and where the clock trunk's buffers stand at the
  same lane-pitch boundaries just above the partitions. The rails of the
  pieces' outer rows are the strips' own, and the bump sources are
  unchanged.
* Taps. The tap insertion puts its end taps at both ends of every piece,
  4,872 taps, so a cell in a piece stands within 0.8 um of a tap.
* The placer keeps out of the channels. No logic of the top belongs beside
  the partitions' east and west edges, since no pin is there, and a cell in
  a channel would reach its pins only through the channel's M2 and M3
  tracks between two obstructed partitions, past the straps' via stacks. A
  hard placement blockage covers each channel between its end taps, so
  placement, the ECO's legalization and fill keep out. The taps stand
  outside it, since the placement check fails a fixed cell under a hard
  blockage. A soft blockage, tried on this floorplan, let the legalizer put
  191 cells, most of them port buffers, into the channels.
* Fill. The fill stage skips the blocked sites, so each piece holds its two
  taps alone, as the macro halos hold nothing.
* Utilization. Taps are no logic cells, so the top's utilization as the
  project counts it (its cells and SRAMs over its own area) is unchanged.
  The sign-off's figure counts taps, which adds 142 um2, 0.14 points.
* The band's two ends keep no rows: the channels already put a row at
  every position, and no strap pair fits beside the ends inside the core.

The channels stay at 1.014 um, and the outline, the partitions' places and
the SRAM rows are unchanged. The global placement is that of release 1.0
cell for cell, because the blockages take no area that it used, but the
placement stage's legalization and repair see the new rows and grid shapes,
so every later step differs from release 1.0 (``runs/route_24_tile.rst``).

The buffer strip holds the 32 SRAMs in two rows, turned (R90), so that each
lies 33.6 um wide and 8.36 um high with its pins on its lower edge. Each
lane has two SRAMs in each row above its partition, slices 0 and 1 in the
lower row, nearest the record port, and slices 2 and 3 in the upper one. A
lane's group is 69.2 um wide: two SRAMs with 1 um beside each. The upper
row stands against the strip's top (y = 123.66 um). The lower row stands
11.66 um above the strip's foot (y = 108.54 um), which leaves 5.5 um of
rows over the partitions for the clock trunk and a 6.16 um channel under
the lower row's pins, and a 6.76 um channel lies between the rows under the
upper row's pins. Each SRAM is moved west by up to one M5 pitch so that its
pins, 24 nm squares at a 144 nm pitch, sit on the M5 tracks, from which the
router reaches them. Both channels run the whole width of the tile.

The SRAMs stood upright at first, in pairs whose pin edges faced a 12 um
logic column. Upright, they filled 33.6 um of the strip's 38.98 um along
most of its length, so only M6 carried the nets along the strip over them,
and the rows above and below (2.5 and 2.9 um) took every repeater. The
first global route at this outline (``route_07_tile``) ended 357,975 tracks
over, 6.75 times what the band could carry at its tightest. Turned, the
SRAM rows take 16.7 um of the strip's height, and M2, M4 and M6 run along
the strip in both channels, 18.4 um of rows, besides M6 over the SRAMs and
the partitions. A vertical line through a lane's group crosses these
horizontal tracks:

======================== ============== ========== ==========
Rows                     Height         M2 and M4  M6
======================== ============== ========== ==========
trunk rows and channels  18.4 um        896        288
over the SRAM rows       16.7 um        none       261
over a partition         91.8 um        none       1,434
upright SRAMs, for       5.4 um         261        84, and
comparison                                         525 over
                                                   the SRAMs
======================== ============== ========== ==========

The SRAM's M4 rails run north to south when it is turned, so each meets
the M8 straps of its net by a via stack (M4 to M8) wherever they cross.
Each stack has six cuts on every via layer. The grid generator gives V5 a
single cut there, since the stack's M5 landing is only a cut wide, so the
floorplan replaces that cut by a column of six on an M5 landing of 0.12 um
(``route_19_tile``). The stacks then carry about a third of the resistance
that they had, at 6.7 ohm a stack.

The centre gap is the centre group's area (1,808 um2 from synthesis), grown
by the top's placement growth of 55% and spread at 70% density over the
strip's height, which gives 113.9 um (x = 328.1 to 442.1 um). Each lane's
group stands over its own partition wherever the gap leaves room, so that
its record port rises straight to its SRAMs. Lanes 0, 1, 6 and 7 are
centred on their partitions. Lane 3 stands a 5 um corridor from the gap
(253.9 to 323.1 um), lane 2 against lane 3 (184.7 to 253.9 um), and lanes
4 and 5 mirror them; the end zones keep 12 um free at each end.

Each partition's 256 record data pins spread over its whole north edge and
run to its own SRAMs' write pins, so a group that the gap pushes sideways
carries its write bus along the partition's north edge. At a density of
0.55 and with 15 um corridors the groups of lanes 3 and 4 stood 74 um from
their partitions, and the router's check of the placement foresaw 30,346
violations of a first detailed route, most over the partitions of lanes 3
to 5. A denser centre and narrower corridors move them 25 um nearer; at
0.80 and 2 um the centre itself grew crowded (``route_13_tile``).

Only the centre's logic and the read path's joins have regions, since the
placer keeps every other cell out of a region. Each slice of lanes 2 to 5
has its 64 AO22 joins and four select flops in a region of 11 um by eight
rows under its SRAM's read data pins, because without one the placer took
every join to the centre region's edges and the SRAMs' read words ran
there, 512 nets past lane 4's SRAMs. With both changes the detailed route
closed (``route_13_tile``). Lane regions over the channels, in a first
placement of this floorplan, kept the repeaters of the nets along the
strip out of both channels from x = 181.7 to 320.1 um, and its global route
ended 30,472 tracks over. Without them the lanes' logic stays above its
lane, held there by its SRAMs' pins and its partition's pins.

The centre's units are found by query on their instance names and placed
in the centre's region. The lanes' units have no region, and their pins
place them as below.

=========================================================== =====================================
Instances                                                   Placed in
=========================================================== =====================================
``gen_lane[k].u_record_writer``,                            lane k's channels
``u_read_path.gen_port[k].u_read_port``
``u_read_path.u_pair_west``, ``u_read_path.u_pair_east``    channels of lane 1's and lane 6's
                                                            groups
``u_read_path.gen_join[k].gen_slice[s].u_word_join``        lane k's group (k = 2 to 5), slice s
                                                            under the pins of the SRAM of slice s
``u_merge``, ``u_time_base``, ``u_capture_output``,         centre gap
``u_core_reset_sync``, the rest of ``u_read_path``
``gen_lane[k].u_lane_registers``,                           rows between lane k's partition and
``gen_lane[k].u_status_hold``                               the SRAMs, within lane k's pitch,
                                                            over the partition's settings and
                                                            status pins
``u_apb_regs``, ``u_config_sync``, ``u_core_settings``,     west end
``u_core_status``
=========================================================== =====================================

A lane's registers and held part come to about 130 flops and 58 um2 of
cells, under 5% of the 1,325 um2 of rows between a partition and the lower
SRAM row in one lane pitch.

The time base's copy registers (one 48-bit Gray bus along each half, a copy
at each partition's ``time_gray`` pins) stand just north of those pins,
which take the middle of the partition's north edge. They are named
``gen_time_copy[<lane>].u_time_copy.time_gray[<bit>]`` in the netlist.

The floorplan scripts find every object by query: SRAMs by their master,
partitions by their module, ports by their name pattern. Channels, halos and
pin positions are derived from the figures above.

Cuts through the strip
~~~~~~~~~~~~~~~~~~~~~~

We count the nets that cross a vertical line through the whole tile at each
lane boundary and at the centre, and set them against the horizontal tracks
on which a net can run a whole lane pitch (96 um) about that line. M3, M5
and M7 are vertical, the partitions block M1 to M5, and M8 and M9 carry
power only. Short nets also use tracks that the supply grid interrupts
between its straps, and those are not counted.

=================== ============================================ ========= ========= ========
Layer and region    Taken out                                    Tracks    Height    Tracks
                                                                 per um    (um)
=================== ============================================ ========= ========= ========
M2, strip rows      the rail on one of the 7 tracks of a row     22.2      5.38      120
M4, strip rows      the M4 landings of the rail vias under       13.3      5.38      72
                    every M5 strap, about 2 of 5.6 tracks a row
M6, strip rows      6 tracks under each M8 strap (4-row stacks   13.4      5.38      72
                    from the M5 straps), 12 of 94 per 6 um
M6, over the SRAMs  11 tracks under each M8 strap (8-row stacks  11.9      33.6      400
                    from the SRAM straps)
M2, M4 over SRAMs   the SRAM's obstruction on M1 to M4           0         33.6      0
M6, over the        6 tracks under each M8 strap (4-row stacks   13.6      91.78     1,248
partitions          on the partitions' M5 pins)
all                                                                                  1,912
=================== ============================================ ========= ========= ========

The rates are counted on the floorplan of ``route_06_tile``, whose grid
and SRAM abstract are the ones above, and agree with the pitches within 2%.
M4 takes its rate from the pitch rule (3.6 free tracks in a row of 0.27
um), which is 4% below the count. At the centre no SRAM lies within 48 um,
so M2, M4 and M6 have their row rates over the whole 38.98 um, and the line
has 3,153 tracks.

The nets are counted by group, for the lanes on either side of the line.

==================== ======================================================================
Group                Nets
==================== ======================================================================
word bus             the half's read bus (256), and at the lane 2|3 and 4|5 boundaries
                     the 128 record-port bits of lane 3 (4) that reach over the boundary
tags                 valid, lane (3), header and last, between the centre's tag flops
                     and the FIFO, so only at the centre line
stamps               one bound stamp (48) per lane between the line and the merge
controls             per lane: queue count (4), marker valid, stamp load, refill waiting,
                     head length (5), pop and grant (14); per half the last-word grant
                     and the outer lane's read flag to the pair stage (2)
Gray                 one 48-bit Gray bus per half
settings, status     along the whole strip: the offered settings word and its lane (27),
                     the read's word number (5), the return bus (32), the APB clock and
                     reset (2) and the core status snapshot's two enables (2), so 68.
                     Per lane beyond the line its enable and stall clear from the core's
                     settings (2), and the filter setting (5). At the 2|3 and 4|5
                     boundaries also lane 3's (4's) counts and stall flag to its held
                     part (33), since its group reaches over that boundary
scan, reset          8 scan ports per partition beyond the line, 16 crossings of the
                     top's chains (one a band of ten rows), and 6 others (``scan_en``,
                     ``test_mode``, ``core_rst_n``, the core reset, the core clock trunk
                     and the partitions' scan clock). West of the centre also the feed
                     from the tile's ``scan_clk`` pin at the north centre to the APB
                     clock mux at the west end (1)
group over the line  at the 2|3 (4|5) boundary, lane 3's (4's) west pair of SRAMs takes
                     its write and read addresses and enables (16) and the read flag of
                     its joins (1) over the line, and returns the stamp and length of a
                     refilled header to the writer (53)
==================== ======================================================================

The core's settings stand at the west end, so only their enables and stall
clears count the lanes east of the line, at most 19 nets with the filter.
A lane's own settings and status nets stay within its pitch, except that
lanes 3 and 4 may bring their writers' counts over the boundary that their
groups reach across.

Lane 3's writer and read port stand in the logic column of its east pair
of SRAMs (slices 2 and 3), over its own partition, and lane 4's mirror
them. The record port then rises straight to the writer, and its stamp
and controls run to the merge without crossing the 2|3 line. What crosses
the line is the west pair's share: 128 record-port bits, the write and
read addresses and enables, the joins' read flag and the refill's header
fields, which lie in slice 0. With the writer in the west column instead,
its stamp and controls (62) and the east pair's addresses and enables (16)
would cross, 8 nets more.

========== ======= ===== ==== ====== ======== ===== ========= ====== ===== ====== =======
Cut        x (um)  Word  Tags Stamps Controls Gray  Settings, Scan,  Group Total  Share
                                                    status    reset  over
========== ======= ===== ==== ====== ======== ===== ========= ====== ===== ====== =======
0|1        97.1    256   0    48     16       48    87        79     0     534    28%
1|2        193.1   256   0    96     30       48    85        71     0     586    31%
2|3        289.1   384   0    144    44       48    116       63     70    869    45%
centre     385.1   256   6    192    58       48    81        55     0     696    22%
4|5        481.1   384   0    144    44       48    112       46     70    848    44%
5|6        577.1   256   0    96     30       48    77        38     0     545    29%
6|7        673.1   256   0    48     16       48    75        30     0     473    25%
========== ======= ===== ==== ====== ======== ===== ========= ====== ===== ====== =======

The share is of 1,912 tracks at a lane boundary and 3,153 at the centre.
The present read and header paths in this floorplan would give 1,695 nets
(88%) at the 2|3 boundary, of which the read and header paths take 1,100:
the pair register of lanes 0 and 1 (256), the three half-words of lanes 2
and 3's pair register (384), lane 3's 128 record-port bits, two stamps per
lane (288) and 44 controls.

We want the counted nets to take at most half of the tracks at any line, on
each layer and in total. The other half is for the nets that no count lists:
the repeaters' stubs, the logic beside the groups, the pin access at the
SRAM edges and the detours around the via stacks. For scale, the routed
layout of ``route_06_tile`` (28%) crosses x = 289.1 um with 1,773 wire
segments in the strip, 67% of that outline's 2,655 long-haul strip tracks,
and routed with 17 gcell edges over capacity by one track. The same nets
would fill 92% of the 34% outline's strip (1,934 tracks) and 175% of the 52%
one's (1,013), which ``route_02_tile`` left with 428 gcell edges over
capacity after repair and 78,907 at the first global route. That layout also
used only 48 tracks of M6 over the partitions at that line, so the floorplan
must steer the long nets there.

Every line is now under the 50% target. The 2|3 boundary is the worst at
869 nets (45%), and the 4|5 boundary follows at 44%. The read and header
paths with the Gray bus take at most 36% of any line (690 nets at the 2|3
boundary). The settings and status nets, which took up to 677 nets in
their former form (one channel per lane from the west end, at the 0|1
boundary), take at most 116.

The layers are shared by net name through the router's layer settings.
Slices 0 and 1 of the read bus, the tags, the controls, the core's
settings and the addresses, enables and read flag of lane 3's (4's) west
pair run on M6 in the strip. Slices 2 and 3, the record-port bits that
reach over a boundary, the stamps, the Gray bus, the settings and status
buses, lane 3's (4's) counts and the refill's header fields run on M6 over
the partitions, with their repeaters in the rows just above the
partitions. Only the scan and reset nets take M2 and M4 in the strip rows,
because those layers are the first that the SRAM edges and the cells'
pins block. The core's settings moved from M2 and M4 to M6 in the strip,
where at the 0|1 boundary they would otherwise have brought M2 and M4 to
98 of 192 tracks, over half. They go in the strip rather than over the
partitions, because M6 over the partitions is the fullest layer at the
2|3 and 4|5 boundaries.

========== =============== =============== ==================
Cut        M2 and M4,      M6, strip       M6, over the
           strip rows      (of 472)        partitions
           (of 192)                        (of 1,248)
========== =============== =============== ==================
0|1        79 (41%)        163 (35%)       292 (23%)
1|2        71 (37%)        175 (37%)       340 (27%)
2|3        63 (33%)        204 (43%)       602 (48%)
centre     55 (4%)         205 (39%)       436 (35%)
4|5        46 (24%)        200 (42%)       602 (48%)
5|6        38 (20%)        167 (35%)       340 (27%)
6|7        30 (16%)        151 (32%)       292 (23%)
========== =============== =============== ==================

At the centre the strip has 1,383 tracks on M2 and M4 and 522 on M6. The
fullest layer is M6 over the partitions at the 2|3 and 4|5 boundaries,
with 22 tracks to spare below half.

Clock trees
-----------

``core_clk`` enters at the north centre. The top builds a trunk along the
strip (see Clock insertion) whose leaf over each partition drives the
partition's ``core_clk`` pin and six taps: for each half of the
partition's column one for the clock gates and one for the other
registers, and one each for the read and the write clock pins of the lane's
four SRAMs. The tree builder builds only below the register taps and the
gates. The SRAM pins take taps of their own because they get different
offsets, and because an SRAM clock hung on a register tree loaded that tree
after it was balanced (route_06_tile: registers up to 130 ps late). An
SRAM's clock pins lie at its west end, so each SRAM tap stands at the mean
position of its eight pins, midway between the lane's two SRAM columns; at
the centre of the SRAMs it stood beside one column, whose pins came 21.6 to
33.4 ps earlier than the other's (route_15_tile). The
partition is built first, and its timing views give its core clock
latency, to which the top balances its own sinks. The intended offsets are
40 ps early on the SRAM write clocks and none elsewhere.

Each lane clock enters its partition at the south edge and clocks the lane
side of that partition only. Every clock passes a clock mux at each level's
input, which selects ``scan_clk`` in ``shift``. Clock gates carry a test
enable held by ``scan_en``.

``apb_clk`` enters at the west end. Its tree runs along the strip to every
lane's registers, about 100 sinks beside each partition, as well as the
bank. The specification sets no insertion or skew for it, and the paths
between the bank and the lanes keep about 3,000 ps of slack (see Settings
and status), so the tree is balanced only to hold them. In shift mode the
top's chains change between the core and APB trees at every lane, with a
lockup latch at each change.

A partition's ``scan_clk`` pin is fed from the top's core clock tree, not
from the tile's ``scan_clk`` pin, through one more clock mux that passes the
core clock in test mode and holds the pins low outside it. Fed straight from the pin, the partitions
were clocked about 900 ps ahead of the top's SRAMs in shift mode at the first
clock tree, and every record port bit missed hold into the SRAMs by up to
940 ps. From the core tree, shift mode clocks both levels as the functional
mode does. Fed from the core tree without the mux, the pins carried the
core clock in functional mode, which the partition's specification gives as
a 10 ns test clock. The flow builds the tree below that mux in shift mode,
since in the functional mode, where the other trees are built, its output
is constant. The ``scan_clk`` pin of the tile stands beside ``core_clk`` at the
north centre, next to the core clock mux.

Power
-----

M1 and M2 carry the standard-cell rails. A partition has M5 straps and its
supply pins on M5. The top has M5 straps over its own cells and over the
SRAMs, whose supply stripes are on M4, and a mesh on M8 and M9 that reaches
the partitions' pins and the SRAMs through via stacks. Power enters at bumps
on M9, a VDD and a VSS bump every 50 um.

Scan
----

Scan is full, and every flop except the synchronizers' first stages and the
reset synchronizers is on a chain. Each partition has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``) and the top has four. The tile brings
lane i's chains out on bits 4i to 4i+3 and the top's on bits 32 to 35. A
chain stays on one clock tree where it can, and a lockup latch (``DLLx1``)
sits where it changes tree, as it does in a lane between the lane clock and
the core clock. ASAP7's scan flop has only an inverted output, so chains
invert between flops.

Verification
------------

The interface specification and a SystemVerilog reference model come before
the RTL. The top-level testbench is written from the specification by an
engineer other than the RTL's author. It drives all eight PHY streams, APB
and the capture port, and compares the capture stream with the model word
for word. The lane partition is tested where it stands, through the tile.
The runs are listed in the test plan of the tile testbench. Among them, each reset is
tested alone in mid-traffic and with an access in the first cycle after it
ends, and the workload runs all eight lanes at 24G and prints
``FIGURE capture_words_pct``.

The ordering rules and the writer's commit and rewind are model-checked in
Murphi before the merge and writer RTL is written, at the smallest size at
which requests collide: two lanes, a lane FIFO of two entries, records of up
to two data words, a header queue of two entries and a time base of eight
steps. The model covers the lanes' entries, the FIFO crossing with its reset
handshake, both kinds of reset, stalls, enables, the writers and the merge,
and treats an entry that a state does not expect as an error. It checks that
no record is lost, duplicated or emitted out of order, that a record's data
stays with its header, and that nothing deadlocks. ``make model`` runs it
outside CI. Its findings go into this plan, and each counterexample becomes
a testbench run. The pipeline model of the writers and the merge follows
the read path and the bound stamp of this plan cycle by cycle, with one of
its two lanes reading a cycle late as lanes 2 to 5 do, and a queue of three
headers on that lane so that every row of the count table is reached.

Sign-off is the ``signoff`` command with one configuration for the partition
and one for the top. Our own scripts cover what it does not measure: a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy,
utilization, skew, insertion, the scheduled latency table, the Gray bus
skew, the hold-buffer area and the SLVT share of at most 32%. A short script
in CI holds the placed design to the floorplan and scan targets.

Estimates
---------

These figures are estimates until the named run replaces them.

==================================================== ===========================================
Figure                                               Replaced by
==================================================== ===========================================
cells, flops and area of each level                  first synthesis of each level
``RS_SYMBOLS_PER_CLOCK``                             first synthesis of the lane
outline, partition size, strip height                first placement of the lane and the top
stage slack, wire delay, scheduled offsets           first placement, then the clock tree
cut counts and track supply of the strip             first global route of the tile at 52%
top's utilization at the locked outline (53.4%)      first placement of the top at the locked
                                                     outline
SRAM clock-to-output and setup                       none, as the SRAM has only a typical view
hold-buffer area                                     first hold repair of each level
insertion and skew                                   first clock tree of each level
scan chain lengths                                   first scan stitching
==================================================== ===========================================
