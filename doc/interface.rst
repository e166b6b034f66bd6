Hunter-CAP interface specification
==================================

Hunter-CAP takes eight PHY lanes, cuts their traffic into time-stamped
records and sends the records, oldest first, on one 256-bit AXI4-Stream
capture port. This document gives what is seen at the ports of both levels
and in the registers, closely enough to verify the design from it. Field
positions and codes are also in ``rtl/common/hunter_pkg.sv``, which the RTL,
the reference model and the testbench share.

Bit 0 is the least significant bit everywhere. On a PHY word, bit 0 is the
first bit on the line.

Tile ports
----------

================================ ===== ============= =============================================
Port                             Dir   Clock         Function
================================ ===== ============= =============================================
``core_clk``                     in                  core clock, 941 ps
``core_rst_n``                   in    async         core reset, active low
``lane_rclk_<i>``                in                  recovered clock of lane i, 1,777 ps shortest
``lane_rst_n_<i>``               in    async         reset of lane i, active low
``lane_rx_data_<i>[39:0]``       in    lane_rclk_i   PHY word
``lane_rx_rate_<i>[1:0]``        in    lane_rclk_i   0 = 6G, 1 = 12G, 2 = 24G, 3 = no rate
``cap_tdata[255:0]``             out   core_clk      record word
``cap_tvalid``                   out   core_clk      AXI4-Stream valid
``cap_tlast``                    out   core_clk      last word of a record
``cap_tuser[7:0]``               out   core_clk      [2:0] lane, [3] header word, [7:4] zero
``cap_tready``                   in    core_clk      AXI4-Stream ready
``apb_clk``                      in                  APB clock, 5 ns
``apb_rst_n``                    in    async         APB reset, active low
``apb_psel``, ``apb_penable``,   in    apb_clk       APB requester signals
``apb_pwrite``,
``apb_paddr[11:0]``,
``apb_pwdata[31:0]``
``apb_prdata[31:0]``,            out   apb_clk       APB completer signals
``apb_pready``, ``apb_pslverr``
``scan_clk``                     in                  scan shift clock, 10 ns
``test_mode``                    in    static        selects ``scan_clk`` at every clock input
``scan_en``                      in    static        scan shift enable
``scan_in[35:0]``                in    scan_clk      chain inputs, lane i on 4i to 4i+3, top on 32 to 35
``scan_out[35:0]``               out   scan_clk      chain outputs
================================ ===== ============= =============================================

Every input and output has a flop at the port, except ``cap_tready``, which
reaches only flop D pins in the capture FIFO. The capture outputs come from
one of two port registers, chosen by a flop.

Partition ports
---------------

``hunter_lane`` has the same PHY, core and test ports as one lane of the
tile (``lane_rclk``, ``lane_rst_n``, ``lane_rx_data[39:0]``,
``lane_rx_rate[1:0]``, ``core_clk``, ``core_rst_n``, ``scan_clk``,
``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``) and these
towards the top.

========================= ===== ============ ===============================================
Port                      Dir   Clock        Function
========================= ===== ============ ===============================================
``rec_valid``             out   core_clk     an entry is on the record port
``rec_kind[1:0]``         out   core_clk     entry kind, see below
``rec_data[255:0]``       out   core_clk     entry word
``rec_lane_reset``        out   core_clk     the lane's core side is in reset
``time_gray[47:0]``       in    core_clk     Gray-coded time base
``cfg_data[23:0]``        in    apb_clk      held lane settings word
``cfg_toggle``            in    apb_clk      flips when ``cfg_data`` holds a new word
``cfg_ack``               out   lane_rclk    follows ``cfg_toggle`` once the word is taken
``cfg_reload``            out   lane_rclk    high from a lane reset until the next word is taken
``status_data[31:0]``     out   lane_rclk    held lane status snapshot
``status_toggle``         out   lane_rclk    flips when ``status_data`` holds a new snapshot
``status_ack``            in    apb_clk      follows ``status_toggle`` once the snapshot is taken
========================= ===== ============ ===============================================

All partition outputs come from flops. ``core_rst_n`` reaches the partition
unsynchronized and is synchronized inside it.

Line coding
-----------

12G and 6G
~~~~~~~~~~

A PHY word holds four 10-bit characters, character 0 in bits [9:0]. The
characters are 8b/10b coded with running disparity carried from one
character to the next. ``comma_align`` looks for K28.5 at every bit offset
and, once it has seen it at one offset three times with no K28.5 at any
other offset in between, rotates the stream so that K28.5 sits in character 0
(lock). Three K28.5 characters at another offset, seen before one at the
locked offset, move the lock there. After alignment each word is one dword:
character k gives byte k, so byte 0 (bits [7:0]) carries the K character of
a primitive. A character that is not in the code table, or that breaks
running disparity, sets the record's code-error flag.

24G
~~~

The stream is cut into 300-bit Reed-Solomon codewords, 7.5 PHY words each.
Symbol k of a codeword is bits [10k+9:10k] of it. Symbols 0 to 25 carry two
130-bit blocks (block A is codeword bits [129:0], block B bits [259:130]) and
symbols 26 to 29 are parity. The code is RS(30,26) over GF(2^10) with
primitive polynomial x^10 + x^3 + 1. The codeword polynomial is
c(x) = sum of s_k x^(29-k), and g(x) = (x - a^0)(x - a^1)(x - a^2)(x - a^3),
with a the root of the primitive polynomial whose value is 2. The decoder
corrects up to two symbol errors per codeword. A codeword with more errors
is passed on uncorrected and flagged.

A block is a 2-bit header (bits [1:0]) and a 128-bit payload (bits
[129:2]) of four dwords, dword j in payload bits [32j+31:32j]. Header 01 is a
data block of four data dwords. Header 10 is a control block, in which a
dword is a primitive when its byte 0 is 8'hBC and a data dword otherwise.
Headers 00 and 11 are invalid. A transmitter puts data dwords into a
control block only beside a primitive in the same block, and never a data
dword whose byte 0 is 8'hBC.

The payload is scrambled by the self-synchronizing scrambler
x^58 + x^39 + 1, running over the payload bits of consecutive blocks in
order (block A before block B), bit 0 first. The descrambler output bit is
the received bit XOR the received bits 39 and 58 places earlier.

``block_lock`` tests a candidate codeword boundary on each codeword. A
codeword whose two block headers are both valid counts as good. After 32
good codewords in a row the lane is locked. An unlocked lane slips the
boundary by one bit after any bad codeword. A locked lane loses lock after 8
bad codewords within 32, and slips the boundary by one bit at the eighth.
The RS decoder runs only on locked codewords.

Dwords and primitives
~~~~~~~~~~~~~~~~~~~~~

After either path, a dword is a primitive when byte 0 is K28.5 (8'hBC) or
K28.3 (8'h7C) and was marked as a control character (12G and 6G), or when
byte 0 is 8'hBC in a control block (24G). The lane knows these primitives.

Dword values are written with byte 3 first, so 32'h7B4A4ABC has byte 0 =
8'hBC.

============ =============== ===== ===============================
Primitive    Dword           Class Kind
============ =============== ===== ===============================
ALIGN        32'h7B4A4ABC    1     SAS and SATA
SOF          32'hF0F0B0BC    2     SAS frame start
EOF          32'hF0F0D0BC    3     SAS frame end
SATA_SOF     32'h3737B57C    4     SATA frame start
SATA_EOF     32'hD5D5B57C    5     SATA frame end
SYNC         32'hB5B5957C    6     SATA
HOLD         32'hD5D5AA7C    7     SATA, pauses a frame
HOLDA        32'h9595AA7C    8     SATA
R_RDY        32'h4A4A4A7C    9     SATA
R_OK         32'h3535357C    10    SATA
R_ERR        32'h5656567C    11    SATA
ACK          32'h1010A0BC    12    SAS
NAK          32'h1010C0BC    13    SAS
RRDY         32'h1010E0BC    14    SAS
IDLE         32'hA0A0A0BC    15    SAS
other        any other       0     unknown primitive
============ =============== ===== ===============================

A frame is the dwords between a start (SOF or SATA_SOF) and the next end
(EOF or SATA_EOF). A start inside a frame cuts that frame short and begins
a new one. The cut frame's open piece leaves as a whole or last record with
the CRC checked flag clear, and a cut frame whose last piece a pause or the
age limit had already closed gets no further record. Inside a frame, other
primitives are removed and never
recorded. The data dwords of a frame, its last one being the CRC, are
descrambled. The scrambler is the SAS and SATA frame scrambler, with
generator polynomial x^16 + x^15 + x^13 + x^4 + 1 in a 16-bit register
s[15:0] that is set to 16'hFFFF at each frame start. For each data dword it
steps 32 times. Each step gives the output bit s[15] and then shifts s to
{s[14:0], 0}, XORed with 16'hA011 when the output bit is 1. The output of
step n is XORed into dword bit n. Primitives do not step it. The first three
dwords of the sequence are 32'hC2D2768D, 32'h1F26B368 and 32'hA508436C.

The CRC is CRC-32 with polynomial 32'h04C11DB7 over the descrambled data
dwords before the CRC dword, each dword from bit 31 down to bit 0,
unreflected. Its initial value and the CRC dword that makes a frame good
depend on the start delimiter.

============ ============== ===============================================
Start        Initial value  The frame is good when its CRC dword equals
============ ============== ===============================================
SOF          32'hFFFFFFFF   the bitwise complement of the final register
SATA_SOF     32'h52325032   the final register
============ ============== ===============================================

For example, a SATA frame whose descrambled data dwords are 32'h00308027 and
then its CRC dword 32'h11E353FD is good. On the line it reads 32'hC2E2F6AA,
32'h0EC5E095.

Records
-------

A record is one header word and 1 to 16 data words. Data words carry eight
dwords each, dword j in bits [32j+31:32j], filled in arrival order. The last
data word is filled with zeros above the last dword.

* Frame records carry the frame's descrambled data dwords, the CRC dword
  included. A frame of more than 128 data dwords is cut into a first
  record, continued records and a last record.
* A frame record is also closed and continued when the frame pauses for 64
  lane clocks with no data dword (SATA HOLD, for instance), and at the
  latest 128 lane clocks after its first dword, whatever its length.
* When a frame's end delimiter arrives after such a close and before any
  further data dword, the frame ends with an end record. This is a last
  record with a dword count of 0 and one data word, which holds the end
  delimiter (EOF or SATA_EOF) in dword 0 and zeros above it. It is stamped
  at the end delimiter and carries the frame's CRC result, so every frame
  that ends has exactly one record with the CRC checked flag.
* A frame with no data dword (a start delimiter followed by an end
  delimiter, with or without primitives between them) ends with one record
  in the form of an end record, but as a whole piece. It holds the end
  delimiter in dword 0 of its one data word, has a dword count of 0, is
  stamped at the end delimiter and has the CRC checked and CRC error flags
  set, because the frame has no CRC dword.
* A frame whose end delimiter was lost on the line (in an uncorrectable
  codeword, for instance) ends at the next start delimiter. Its open record
  is closed there as a last or whole record without a CRC result, at every
  rate and whatever the position of the two dwords in a lane clock. At 24G,
  for example, a frame of 129 data dwords followed at once by the next SOF
  leaves a first record of 128 dwords and a last record of one.
* A primitive record holds one primitive outside a frame, in dword 0 of its
  only data word, when its class bit is set in the lane's primitive mask and
  the lane records primitives.
* When the lane counts repeats, a primitive that repeats opens a run
  record. Run records are made for classes in the primitive mask, whether
  or not the lane records primitives. The count takes in every arrival of
  the primitive, the first included, and the first makes no record of its
  own, so five IDLE in a row give one run record with a count of 5. The
  run is closed when another dword arrives, when the count
  reaches 65,535, and at the latest 128 lane clocks after its first dword.
  A run record has one data word holding the primitive in dword 0, and the
  repeat count in its header.
* A run closed by the age limit goes on in a new run record, stamped at its
  next repeat, so the run records of one run count all its repeats. Such a
  record is a run record even when it counts only 1. For example, 130 IDLE
  in a row at 12G leave as run records of 129 and 1, whether or not the
  lane records primitives.

Every record is stamped with the time at which its first dword passed the
stamping point in ``time_stamp``, and carries the stamp of its frame's
first record. A frame record's first dword is its first data dword (an end
record's is its end delimiter), so the start delimiter is not stamped. A
dword that arrives exactly 128 lane clocks after a record's first dword may
fall in either record. Between core resets, stamps of one lane never decrease.

The time is the tile's time base as it reaches the partition's
``time_gray`` pins. After the k-th rising edge of ``core_clk`` that follows
the release of ``core_rst_n`` (k of 4 or more), every partition's pins carry
the Gray code of k - 4. That is the time base's own count two cycles late,
one cycle for its Gray register and one for the copy register at the pins.
The lane synchronizes this time to its own clock, so a stamp is the time as
the lane saw it at the stamping point.

The copy registers at the pins have no reset, so in a core reset the pins
follow the time base one cycle behind it, as at any other time. At the
first rising edge of ``core_clk`` after ``core_rst_n`` is asserted they take
one more step of the count, from the Gray code of n to that of n + 1. From
the second edge they carry 0, and they stay at 0 until the count restarts
as above. After power-up they are unknown until that second edge.

===================================================== ====================
Edge of ``core_clk``                                  Pins after the edge
===================================================== ====================
last edge before ``core_rst_n`` is asserted           Gray code of n
first edge in the reset                               Gray code of n + 1
second edge in the reset to edge 4 after the release  0
edge k after the release (k of 5 or more)             Gray code of k - 4
===================================================== ====================

As an example, a 6G SATA Data FIS of 40 data dwords that HOLD stops for
100 lane clocks after its 20th dword leaves as a first record of 20 dwords,
closed 64 clocks into the pause, and a last record of the other 20 dwords
with the CRC result. If HOLD stops it for 100 lane clocks after its 40th
dword (the CRC dword) instead, the first record holds all 40 dwords without
a CRC result, and an end record stamped at SATA_EOF follows with it.

Records the lane cannot queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane sends one FIFO entry a lane clock, and the shortest record needs
two. Frame data words and headers wait in a queue of four entries, and
primitive and run records in a queue of two records. A primitive or run
record that finds its queue full is not recorded, and neither is an end
record that finds fewer than two free entries once the words queued before
it in its lane clock are counted. The lane counts each such record, and the
next record that it queues carries the count in header bits [201:194] and
restarts it. The count saturates at 255. It is carried by a record of any
type. A header with the abort bit set may show the count,
but it does not restart it, so the next record carries it again.

Distinct recorded primitives that arrive back to back always overflow this
queue, at 24G (about 1.07 dwords a lane clock) as well as at 12G and 6G (one
dword a lane clock), because the lane can send at most one primitive record
every two lane clocks. With a primitive in every dword about half of them
are lost and counted.

The count is kept through a rate change and a disable, and cleared by a
lane reset and by a core reset. A record that carries a count and is then
dropped or filtered at the top takes the count with it. The top's own drop
count on the next committed record shows such a drop, and LANE_DROPS counts
a filtered record, but the number of lane losses that it carried is not
recovered.

Header word
~~~~~~~~~~~

========== ======================================================================
Bits       Field
========== ======================================================================
[47:0]     record stamp
[95:48]    frame stamp (the stamp of the frame's first record; equal to the
           record stamp for a whole or first piece and for primitives)
[98:96]    lane number, written by the top
[101:99]   type: 0 frame, 1 primitive, 2 run
[103:102]  piece: 0 whole, 1 first, 2 continued, 3 last
[108:104]  length in data words, 1 to 16 (1 in an end record)
[109]      CRC checked (last or whole piece of a frame ended by an end
           delimiter)
[110]      CRC error (with [109])
[111]      code error seen in the record's dwords (8b/10b) or invalid block header
[112]      an RS codeword of the record was corrected
[113]      an RS codeword of the record was uncorrectable
[114]      abort: the lane dropped this record (rate change, lock loss, core reset)
[115]      drop: records of this lane were lost before this one
[131:116]  dropped record count since the previous committed record, saturating
[133:132]  line rate in use as the lane builds the header, for a primitive or run
           record as it leaves the lane, so a record near a rate change may show
           the new rate
[149:134]  repeat count of a run record, its first arrival included, 1 to 65,535,
           else 0
[157:150]  dwords in the record, 1 to 128, or 0 in an end record and in the
           record of a frame with no data dword
[189:158]  the primitive of a primitive or run record, the start dword of a frame
[193:190]  primitive class of [189:158]
[201:194]  records lost in the lane since its previous queued record, saturating
           at 255 (see Records the lane cannot queue)
[255:202]  zero
========== ======================================================================

Fields [98:96], [115] and [131:116] are zero in the partition's header and
are filled in by the top as the header is written to the buffer.

Record port and lane FIFO entries
---------------------------------

The lane sends one entry on every lane clock, through its FIFO, to the
record port. ``rec_kind`` gives its kind.

====== ================ ======================================================
Kind   Name             Word
====== ================ ======================================================
0      data             a record's data word
1      header           the record's header, sent after its last data word
2      marker           [47:0] the lane's time; no record is open
3      record marker    [47:0] the stamp of the open record
====== ================ ======================================================

A marker tells the top that no later record of the lane can carry a stamp
older than its time. The lane sends a marker on every lane clock on which it
has no data word or header to send. A record's entries are contiguous apart
from record markers. A header with the abort bit set ends the open record
without committing it.

The FIFO holds 8 entries. It is written at most once a lane clock and read
whenever it is not empty, so it never fills.

Capture port
------------

A record leaves as its header word followed by its data words, one word
per beat, with ``cap_tlast`` on the last data word. ``cap_tuser[2:0]`` is the
lane and ``cap_tuser[3]`` is 1 on the header word. ``cap_tvalid`` stays high
from the first to the last word of a record unless the output FIFO runs
empty, which it never does while the record's words are in the buffer and
the port is ready. Any pause of ``cap_tready`` loses nothing.

Ordering
--------

Stamps are compared modulo 2^48: a is older than b when (b - a) mod 2^48
lies in 1 to 2^47 - 1. For each lane the merge keeps a bound:

* the stamp of its oldest committed record, if it has one;
* else the time of its last marker or record marker, if the lane is
  enabled, not in reset, not stalled, and has sent a marker since its last
  reset or enable;
* else none.

In the cycle in which a lane's last queued header leaves, its bound may be
taken from the header or marker on its record port in that cycle. Each of
these is a lower bound for the lane's later records, as the rules above
need.

A committed record is emitted when its stamp is the oldest of all bounds.
Equal stamps go to the lower lane number. A lane's committed records stay in
the comparison while the lane is disabled, in reset or stalled, so they leave
in stamp order. Records of a lane that is left out may be older than
records already emitted from other lanes, by at most the time that it was
left out.

A record takes at most eight core cycles from its header's entry on the
partition's record port to its header word on the capture port, when it
is the oldest, no other record is leaving and ``cap_tready`` is high.

Buffer
------

Each lane has a 128-word buffer in four 128x64 SRAMs (slice j holds bits
[64j+63:64j]). The writer reserves a header slot when a record's first entry
arrives, writes the data words after it and writes the header into the slot
at the end. A record is committed when its header is written. The writer
keeps a write pointer, a commit pointer, and the merge's read pointer. The
eight oldest committed headers (start, length, stamp) are kept in flops. When
more records are committed, the writer reads their headers back from the
buffer, on the lane's read port in cycles that the merge leaves free.

The read pointer moves past a record only when the record's last word
has left the SRAM, never when its address is issued, so the writer cannot
reuse a word that is still being read. A committed header goes straight
into the flop queue only when no other committed header waits in the
buffer and no refill read is in flight. Each lane has at most one refill
read in flight, and the merge's reads go first. While a lane's flop queue
is empty and a committed header waits in its buffer, the lane's bound is
the stamp of the last record that it released, which no later record of
the lane can be older than, so other lanes' strictly older records still
leave and the rest wait for the refill.

A record is dropped, the write pointer returning to the commit pointer,
when:

* it does not fit between the write pointer and the read pointer;
* its header has the abort bit set;
* the lane's core side enters reset (``rec_lane_reset``);
* it is open when the lane is flagged as stalled;
* the filters reject it at its header.

The first four count as lost, and the lane's next committed record carries
the drop flag and the number lost. Filtered records are counted in
``LANE_DROPS`` only.

After a reset, a stall, a clear of a stall or an enable, the writer takes no
entry of the lane until it has seen a marker (kind 2) or a header, which it
discards. An abort header that ends a record with no data word is
discarded without a drop. The merge takes the lane's marker bound back at its first marker.

A lane whose record port carries no entry for 256 core cycles is flagged
stalled, its open record is dropped, and its later entries are discarded
without a count until software clears the flag.

Collisions on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ ==================================================
Case                                             Outcome
================================================ ==================================================
two lanes' oldest records have equal stamps      the lower lane number is emitted first
a header and ``rec_lane_reset`` in one cycle     reset wins, the record is dropped and counted
a header and a stall flag in one cycle           the stall wins, the record is dropped and counted
the merge and the header refill want one lane's  the merge reads, the refill waits
read port
a write and a read of one buffer word            cannot happen: the write pointer never enters the
                                                 words between the read and commit pointers
APB write to a lane's register during a          the latest value reaches the lane; values written
settings transfer                                in between may be skipped
two APB writes to one lane's word before its     only the value in the lane's turn is sent, so the
turn                                             earlier value may never reach the lane
APB write and a reload request at one time       one transfer carries the current register values
software clears a stall as the lane stalls again the new stall stays flagged
================================================ ==================================================

Resets
------

Every reset is asynchronous and active low at the pin. Each domain
synchronizes its own reset, asserting at once and releasing on its own
clock. Copies of a reset that enter another domain pass through a two-flop
synchronizer there, so they assert and release on that domain's clock.

========================= ============================================================
Reset alone               Effect
========================= ============================================================
``core_rst_n``            Time base restarts at 0. Writers, header queues, merge and
                          capture FIFO are emptied. A record that was leaving the
                          capture port is cut without ``cap_tlast``; ``cap_tvalid`` is
                          low from the fall of the pin until the release. Each lane
                          drops its open record
                          and its stamp pipeline and restarts at the next frame start.
                          The lane FIFOs restart empty. Lanes keep their lock.
                          Settings in the core domain return to reset values and are
                          reloaded from the registers.
``lane_rst_n_<i>``        Lane i loses lock and empties its FIFO. The top drops lane
                          i's open record and counts it. Lane i's committed records
                          stay and leave in order. Lane i's settings are reloaded.
                          Other lanes and the capture stream go on.
``apb_rst_n``             Registers return to their reset values, and reads after
                          the release show them. ``apb_pready`` and ``apb_pslverr``
                          are low from the fall of the pin until the release. The
                          core and every lane keep their settings through the reset
                          and take the reset values only with the reload that the
                          APB side sends after the release, some 100 ns after it.
                          Records that end before then are captured. The reload
                          disables every lane as a write of LANE_ENABLE does, so no
                          record is counted as lost.
========================= ============================================================

The lane FIFO's two sides reset together by a handshake. The core side
raises its request on its own reset and keeps it for at least 32 core
clocks after the reset ends, so that an acknowledge left over from an
earlier handshake cannot end it. The lane side clears its write pointer
one lane clock after it acknowledges, so that the core side is already in
reset when the cleared pointer reaches it. The core side
holds its read side empty from its own reset until the lane side has shown,
through a synchronized acknowledge, that it has emptied its write side. A
lane reset is seen by the core side through the same acknowledge, so only
on lane clock edges. A core reset while a lane's clock is stopped therefore
keeps that lane's FIFO core side in reset, and the lane is treated as in
reset, until its clock runs again, and so does a lane reset that is
asserted when the clock stops. Otherwise a stopped lane clock flags the lane
stalled after 256 core cycles, also when its lane reset is asserted while
the clock is stopped.

Registers
---------

APB transfers take one wait state: ``apb_pready`` rises in the second
access cycle. The first access after ``apb_rst_n`` rises may take one more
wait state. An address that is not listed reads 0 and returns
``apb_pslverr``. Writes to read-only registers are ignored without error.

======== =============== ==== =========== ======================================================
Offset   Name            Type Reset       Fields
======== =============== ==== =========== ======================================================
0x000    ID              RO   0x48434150  identification
0x004    LANE_ENABLE     RW   0x00        [7:0] lane enables
0x008    FILTER          RW   0x07        [0] frames, [1] primitives, [2] runs are accepted;
                                          [3] frames with a CRC error, [4] records with a code
                                          error are rejected
0x00C    STALL           W1C  0x00        [7:0] stalled lanes; write 1 to clear
0x020+4i LANE_CTRL_i     RW   0x0000      [1] rate override, [3:2] rate, [4] record primitives,
                                          [5] count repeats, [23:8] primitive class mask
0x040+4i LANE_STATUS_i   RO   0           [0] locked, [2:1] rate in use, [15:8] RS corrected
                                          codewords, [23:16] RS uncorrectable codewords,
                                          [31:24] code errors (dwords with an 8b/10b
                                          character in error, at 24G blocks with an invalid
                                          header after RS correction); counters saturate,
                                          clear on lane reset
0x060+4i LANE_DROPS_i    RO   0           [15:0] lost records, [31:16] filtered records;
                                          saturating, clear on core reset
======== =============== ==== =========== ======================================================

The lane settings word (``cfg_data``) is LANE_CTRL_i[23:1] shifted to bits
[23:1] with LANE_ENABLE[i] in bit 0. With the rate override set the lane
decodes at LANE_CTRL_i[3:2] and ignores ``lane_rx_rate``. A change of the rate
in use relocks the lane and drops its open record.

When a lane is disabled, its open record is dropped without being counted
as lost, and the lane sends only markers. Once enabled again it records
from the next frame start, so a frame that spans the enable is not
recorded. Primitives are recorded from the enable on, so a run that spans
the enable makes a run record of its repeats after the enable, stamped at
the first of them. LANE_STATUS right after a lane reset reads its reset
value (0), then rate 3 (no rate) until the port gives a rate, and then the
rate in use.

Settings reach a destination as a held word and a toggle. The destination
takes the word two or three of its clocks after the toggle and answers by
``cfg_ack``.

The lanes take their words in turn, one lane on each rising edge of ``apb_clk``,
lane 0 to 7 and again from 0, so a lane's ``cfg_toggle`` can flip only on
every eighth edge. A write counts from the first of its lane's turns that
comes at least two edges after the edge at which ``apb_pready`` rises. A
write that changes the word of an idle lane therefore flips its
``cfg_toggle`` 2 to 9 edges after that edge. For example, if lane 5's turns
fall on edges 4, 12, 20 and so on, a write whose ``apb_pready`` rises on
edge 10 flips lane 5's toggle on edge 12, and one that rises on edge 11
flips it on edge 20. A write to LANE_ENABLE reaches the lanes one per edge
in that order, not all on one edge.

A write that arrives during a transfer is sent in the lane's first turn
after the transfer ends. A value that a later write replaces before the
lane's turn is never sent. After a reset of the destination its copy is at
its reset value until a whole reload arrives, which the destination requests
by ``cfg_reload`` and the APB side sends in the lane's next turn. An APB
reset clears the toggle but not the held word, so a destination that sees
the toggle change during the reset takes the word it already has, whatever
the number of transfers before. The APB side then sends the reload in the
lane's first turn after the release. The stall clears that the core's word
carries are cleared by the reset, so they are never applied twice. A status read that follows a
settings write may still show the lane on its old settings, because no
order between the two is promised.

Status snapshots travel the other way with the same scheme, and a read of
LANE_STATUS_i, LANE_DROPS_i or STALL returns the last snapshot taken. The
drop counts and stall flags of all eight lanes are taken in one core cycle,
so one snapshot never mixes counts from different cycles.
