Hunter-CAP integration notes
============================

Hunter-CAP is a hard tile that captures the eight lanes of one SAS wide port
and sends time-stamped records on a 256-bit AXI4-Stream port. The chip
carries four of them, each between its PHY row to the south and the capture
memory writer to the north. A tile holds eight hardened lane partitions
(``hunter_lane``) in a row along its south edge and the top (``hunter_tile``)
with 32 record SRAMs above them. It routes signals on M1 to M7 and its power
mesh on M8 and M9, so no chip wire can cross it.

What each port does is specified in the interface specification, and the
plan describes the design behind it. These notes give what the chip needs
to place, clock, power and test the tile. The figures here are those of
the routed tile of release 1.3 (``route_41_tile``). It passes the sign-off
command at both levels (``signoff_17_tile`` for the top, ``signoff_17_lane``
for the partition) and every own check, and the README's table of targets
gives its state.

Outline and placement
---------------------

================================== ===================== =================================
Object                             Size (um)             Rows
================================== ===================== =================================
lane partition                     94.986 x 91.800       336 (58% utilization)
tile                               770.202 x 133.110     485, inside the die-area goal of
                                                         105,800 um2 (770.2 x 137.37 um)
================================== ===================== =================================

The width is eight lane pitches of 96 um inside core margins of 1.08 um, and
it does not change with the height. In ``route_41_tile`` the partitions
stand in R0 at x = 1.632 + 96i um and y = 4.32 um for lane i, lane 0 at the
west end, above a port strip of 3.24 um. The 32 SRAMs lie turned in two
rows in the north strip, and the top's logic fills the channels under them.
The tile has been built and checked in R0 only, with its south edge facing
the PHY. A mirrored tile would reverse the lane order and put the APB pins
at the east end, and it has not been checked.

Unlike release 1.0, the tile has a placement row at each of its 485 row
positions. Across the partitions' band the rows are short pieces in the
seven channels of 1.014 um between partitions, each with an end tap at
both ends and a hard placement blockage between them, so that no logic
stands beside a partition; a VSS and VDD pair of M5 straps runs down each
channel over the pieces' height. The plan's section "Rows across the
partitions' band" gives the reasons. Every signal pin of each SRAM carries
a short M4 patch of the layer's minimum area (84 x 24 nm), drawn as special
wiring of the pin's own net; the DEF lists them under SPECIALNETS, and the
GDS carries them as M4 shapes of those nets.

Pins
----

================ ======= ==================================================== ====================================
Edge             Layer   Ports                                                Position
================ ======= ==================================================== ====================================
south            M5      ``lane_rx_data_<i>[39:0]``, ``lane_rclk_<i>``,       straight below partition i, from
                         ``lane_rst_n_<i>``, ``lane_rx_rate_<i>[1:0]``        x = 4.0 + 96i to 94.2 + 96i um
north            M5      ``cap_tdata[255:0]``, ``cap_tvalid``,                over the centre gap of the SRAM row
                         ``cap_tlast``, ``cap_tuser[7:0]``, ``cap_tready``,   (114.0 um wide about x = 385.1 um)
                         ``core_clk``, ``core_rst_n``, ``scan_clk``
west             M4      ``apb_*``, ``scan_in[35:0]``, ``scan_out[35:0]``,    along the edge
                         ``scan_en``, ``test_mode``
top              M9      ``VDD``, ``VSS``                                     the supply straps (see Power)
================ ======= ==================================================== ====================================

The PHY row must have the tile's lane pitch of 96 um and its lane order,
lane 0 westmost. A lane's 44 pins run west to east as data bits 0 to 19,
``lane_rclk_<i>`` and ``lane_rst_n_<i>`` (at x = 45.8 + 96i um), data bits
20 to 39 and the two rate bits, at the positions of ``route_41_tile``. The
south-edge positions follow the partition's own pins, so they stay as they
are when the height changes.

Every input is checked driven by a ``BUFx4_ASAP7_75t_R`` and every output
loaded with 25 fF.

Clocks
------

All four clocks are asynchronous to each other.

=================== ====================== ========== ============= ======================= =======
Clock               Source                 Period     Uncertainty   Insertion, tile pin to  Skew
                                                      setup / hold  any register or macro
=================== ====================== ========== ============= ======================= =======
``core_clk``        chip PLL, 1.0625 GHz   941 ps     28 / 8 ps     595 ps                  100 ps
``lane_rclk_<i>``   PHY lane i             1,777 ps   45 / 8 ps     350 ps                  80 ps
``apb_clk``         management subsystem   5,000 ps   150 / 8 ps    not specified
``scan_clk``        tester                 10,000 ps  150 / 8 ps    test modes only
=================== ====================== ========== ============= ======================= =======

The PLL's jitter must fit in the core clock's 28 ps. A lane clock runs at
562.5, 300 or 150 MHz at 24G, 12G or 6G, spread down to -5,000 ppm, so
1,777 ps is its shortest period. A lane clock may stop at any time, for
instance when its PHY loses the signal. The tile then flags that lane
stalled after 256 core cycles, and the other lanes go on.

The insertion limits are shared between the levels as below.

=============================================== ============ ==========================================
Share                                           Budget       Measured
=============================================== ============ ==========================================
core clock, tile pin to a partition's pin       280 ps       282.7 ps, mean of the eight pins
                                                             (``route_41_tile``, ECO report)
core clock, partition pin to its registers      200 ps       136.9 ps mean (``route_41_tile``,
                                                             latency check less the ECO's pins)
core clock, the top's registers and SRAMs       the          balanced to the partitions' mean register
                                                partitions'  arrival, 419.6 ps, with the SRAM write
                                                mean, 480 ps clocks scheduled 40 ps early; latest
                                                             470.8 ps
lane clock, tile pin to the partition's pin     40 ps        16.7 to 16.8 ps (``route_41_tile``,
                                                             insertion less the partition's own)
lane clock, inside the partition                260 ps       207.9 ps (``signoff_17_lane``)
=============================================== ============ ==========================================

The routed tile of release 1.3 (``route_41_tile``) comes to 470.8 ps of
core clock insertion with 75.7 ps of skew outside the scheduled offsets,
and 224.7 ps of lane clock insertion, all within the limits, and every row
of the latency table lies within 15 ps of its intent (from -11.5 to
+8.1 ps). The trunk to the partitions' pins is 2.7 ps over its share, which
the partitions' shorter trees make up. The top's latest register (a stamp
flop of lane 7's record writer) is within the 480 ps share. The chip's core clock
tree must balance the tile pin against the tile's insertion, which the
Liberty views of the hand-off give.

``core_clk`` and ``scan_clk`` enter side by side at the north centre,
where the core and APB clock muxes stand. In test mode ``scan_clk`` runs
from there down the core clock trunk into the partitions and into the APB
tree, so that both trees start from the same point. ``apb_clk`` enters at
the west end and runs along the strip to its mux, and each lane clock
enters at its partition's south edge.

Resets
------

``core_rst_n``, ``apb_rst_n`` and each ``lane_rst_n_<i>`` are asynchronous
and active low. Each may be asserted at any time, alone or with the others,
and what each does alone is given in the interface specification (section
Resets). Inside the tile a reset takes effect at once and is released two
clocks of its own domain after the pin rises, so a lane reset is released
only once its lane clock runs. A lane reset reaches the core side only on
lane clock edges. A lane whose clock is stopped during a core reset, or
stops while its lane reset is asserted, is treated as in reset until the
clock runs again. Otherwise a stopped lane clock flags the lane stalled
after 256 core cycles, also when its lane reset is asserted while the clock
is stopped.

The three kinds may be released in any order. No port accepts a transfer
while the logic behind it is in reset: ``apb_pready`` and ``apb_pslverr``
are low from the fall of ``apb_rst_n`` and ``cap_tvalid`` from the fall of
``core_rst_n``, each until its reset is released. After an APB
reset every lane is disabled (LANE_ENABLE reads 0), so the tile records
nothing until software enables the lanes. The core and the lanes go on with
their settings through the APB reset and are disabled by the reload that
follows its release.

A core reset restarts the time base at 0. To compare stamps across the four
tiles, their ``core_rst_n`` pins must be released in the same core clock
cycle. Even then two tiles can differ by one count, because each
synchronizes the release on its own.

Modes
-----

=============== ============= =========== ===================================================
Mode            ``test_mode`` ``scan_en`` Clocks
=============== ============= =========== ===================================================
functional      0             0           ``core_clk``, ``lane_rclk_<i>``, ``apb_clk``;
                                          ``scan_clk`` held low
shift           1             1           ``scan_clk`` at up to 100 MHz; the functional clocks
                                          held low
scan capture    1             0           ``scan_clk`` pulses; the functional clocks held low
=============== ============= =========== ===================================================

``test_mode`` and ``scan_en`` are static in functional mode. In test mode a
clock mux at every functional clock input of each level passes ``scan_clk``,
and every reset synchronizer holds its output inactive. The muxes are plain
AND-OR cells, not glitch-free switches, so ``test_mode`` must change only
while ``scan_clk`` and the functional clocks are low. Because test mode
holds the resets off, the registers keep scan data when it ends, and all
three kinds of reset must be asserted before functional operation.

Port budgets
------------

Input budgets give the latest arrival at the tile pin, and output budgets
the time that the receiver needs after the tile pin. Both count from the
clock as it arrives, on average, at the tile's port registers, so they
include the tile's clock insertion. Every minimum is 0, so new data must not
reach a tile input before the clock reaches the port registers. Every port
has a flop behind it except ``cap_tready``, which reaches only flop D pins
in the capture FIFO. The capture outputs come from one of two port
registers through a 2:1 multiplexer, whose select flops count as port
registers too. ``cap_tvalid``, ``apb_pready`` and ``apb_pslverr`` pass one
more gate, with the output of their domain's reset synchronizer, so that
they fall with the reset pin. That path from ``core_rst_n`` or ``apb_rst_n``
to the port is asynchronous to the receiver and has no budget.

.. list-table::
   :header-rows: 1
   :widths: 44 14 12 30

   * - Ports
     - Clock
     - Mode
     - Budget
   * - ``lane_rx_data_<i>``, ``lane_rx_rate_<i>``
     - lane_rclk_i
     - functional
     - input 620 ps
   * - ``cap_tdata``, ``cap_tvalid``, ``cap_tlast``, ``cap_tuser``
     - core_clk
     - functional
     - output 425 ps
   * - ``cap_tready``
     - core_clk
     - functional
     - input 470 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - apb_clk
     - functional
     - input 2,250 ps
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - apb_clk
     - functional
     - output 2,250 ps
   * - ``core_rst_n``, ``apb_rst_n``, ``lane_rst_n_<i>``
     - asynchronous
     - both
     - 600 ps from the pin to every flop that it reaches
   * - ``scan_in``, ``scan_out`` and every other data port
     - scan_clk
     - shift
     - input and output 2,000 ps
   * - ``scan_in``, ``scan_out``
     - core_clk
     - functional
     - not used, and ``scan_out`` is not timed
   * - ``test_mode``, ``scan_en``
     - static
     -
     -

Scan
----

Scan is full. Every flop except the synchronizers' first stages and the
reset synchronizers is on a chain. The tile has 36 chains.

=========== ============================= ======= =================== ====================
Level       Ports                         Flops   Chain length        Lockup latches
=========== ============================= ======= =================== ====================
partition i ``scan_in[4i+3:4i]``,         7,374   1,843 to 1,844      1, in chain 0, from
            ``scan_out[4i+3:4i]``                                     the core to the lane
                                                                      clock tree
top         ``scan_in[35:32]``,           10,007  2,501 to 2,502      1, between the core
            ``scan_out[35:32]``                                       and APB clock trees
=========== ============================= ======= =================== ====================

The lengths come from the scan stitching of ``route_41_tile`` and of its
partition (``signoff_17_lane``). One load of the longest chain takes 2,502
cycles of ``scan_clk``, 25.0 us at 100 MHz. The chains are stitched by location after
placement, so their order changes with every layout, and the hand-off
netlist gives it. The lockup latches are ``DLLx1`` cells named
``scan_lockup_*``. ASAP7's scan flop has only an inverted output, so a
chain inverts between flops. The last flop of each chain drives its
``scan_out`` in functional mode too, untimed, so the chip must not use
``scan_out`` outside test.

In the capture cycle ``scan_en`` is low and ``scan_clk`` reaches every
register through the clock mux of its domain. No set of constraints is
written for this cycle. A path inside one functional domain runs through the
same tree below its clock mux as in functional mode, so its hold is that of
the functional mode, which the functional constraints check. A path between
domains (APB, core, a lane) is a crossing. The functional constraints give
crossings no hold check, and in shift mode the Gray bus into the partitions'
synchronizers has its hold cut, while the partitions' settings registers
meet hold in flat timing across the hierarchy (``route_41_tile``).
Nothing guarantees what a crossing captures, so the tester's patterns must
mask every register that captures across a crossing, listed below. The
SRAMs are on no chain, and the patterns must treat their read data as
unknown.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Kind
     - Level
     - Registers
   * - synchronizer first stages (on no chain, state unknown after a shift),
       and the second stages behind them
     - partition
     - the time base (48 bits, core to lane), the FIFO's write pointer (lane
       to core) and read pointer (core to lane), the FIFO's reset request and
       acknowledge, the settings toggle and the status acknowledge (APB to
       lane)
   * -
     - top
     - each lane's status toggle and its settings channel's acknowledge and
       reload (lane to APB), the core settings toggle (APB to core), the core
       channel's acknowledge and reload and the core status toggle (core to
       APB), the core status acknowledge (APB to core)
   * - held-word registers, which take a word from another domain once a
       synchronized toggle or pointer shows it
     - partition
     - the record port registers, which take the FIFO's rows (lane to core),
       and the settings register, which takes ``cfg_data`` (APB to lane)
   * -
     - top
     - the core settings (APB to core), and in each lane's registers the
       status snapshot (lane to APB) and the drop counts and stall flag (core
       to APB)

Power
-----

The tile has one supply, VDD and VSS. Its supply pins are the M9 straps of
its mesh, four straps of each net under each column of bumps. The chip
places a VDD and a VSS bump every 50 um along each row: VSS columns at
x = 11.08 + 50k um and VDD columns at x = 36.08 + 50k um from the tile's
south-west corner, and three rows 50 um apart at y = 20.27, 70.27 and
120.27 um. The highest row stands midway between the two SRAM rows, which
draw most of the tile's current. The sign-off takes each bump as three feed
points, 6 um apart, on every strap under its pad.

The static IR-drop limit of 3% per rail is shared as 1% inside each
partition and 2% in the top, measured from those bumps. The requirements
assume 2.5 mW an SRAM; the sign-off adds those 2.5 mW to the 5.85 mW that
the SRAM's Liberty view gives at the workload, so it counts each SRAM at
8.35 mW. The drop in the package and the bumps is outside that figure. The
partition has 0.16% (``signoff_17_lane``). The top has 1.360% on VDD and
1.887% on VSS (``signoff_17_tile``, against 1.369% and 1.882% in release
1.0), at the SRAMs that stand midway between two VSS bump columns. Each
SRAM rail reaches the M8 straps by via stacks of six cuts on every via
layer. With a single V5 cut in each stack the top had 2.402% on VSS
(``signoff_07_tile``). ``signoff_17_tile`` gives 326.6 mW for the tile at
the workload's activity, most of it in the partitions and the SRAMs.

Hand-off views
--------------

``make handoff LEVEL=<level> RUN=<run>`` writes one level's views from its
final routed database into ``build/handoff/<level>``, and ``make
handoff-all LANE_RUN=<run> TILE_RUN=<run>`` writes both. The run must have
its record in ``runs/``. A MANIFEST names the run, the commit, whether the
tree was clean, and each file's sum, and the tile's hand-off checks that the
partition files that its layout read equal those of the partition's
hand-off. The chip needs both levels, because the tile's netlist
instantiates ``hunter_lane``. The views of release 1.0 were written with
``make handoff-all LANE_RUN=signoff_07_lane TILE_RUN=route_22_tile`` at
commit 3554adb from a clean tree, on the layouts that release 1.0's
``make signoff`` rebuilt (``runs/release_1_0.rst``); its top was not signed
off. No views were written from the release 1.1 candidate, which was never
released. The views of release 1.2 were written by its release run from the
layout of ``route_36_tile``, and those of release 1.3 with ``make handoff-all
LANE_RUN=signoff_17_lane TILE_RUN=route_41_tile`` from that layout's build.
Unlike release 1.0's, their tile DEF lists each
SRAM pin's minimum-area patch as special wiring of the pin's net, under
SPECIALNETS.

=================== ===================================================================
View                Contents
=================== ===================================================================
GDS                 the level; the tile's has the routed partitions merged in, and its
                    SRAM cells are empty, since the kit has no SRAM layout
LEF                 the tile's abstract, every layer that it uses covered as an
                    obstruction, supply pins on M9; the partition's from its own views
Liberty             slow (SS), typical (TT) and fast (FF), each written alone. One view
                    serves both modes, with ``scan_clk`` exclusive of the functional
                    clocks
netlist             Verilog without taps, fillers and decaps, with the scan chains
SPEF                one file, which every corner reads, since the kit has one set of
                    extraction rules
SDC                 functional and shift mode, written from the final database with the
                    clock trees built, so the port budgets refer to a register at the
                    mean clock arrival
database            the routed database and its DEF
=================== ===================================================================

The table of intended and achieved core clock latency at the slow corner is
the document "Core-clock latency at the slow corner", made by ``make
check-latency``, and is not part of the hand-off.

Estimates from the SRAM model
-----------------------------

The SRAMs are the kit's ``fakeregfile_128x64``, with a typical-only Liberty
view and no layout. The layout uses an abstract of our own whose M4 rails
stand back from the pins. These figures rest on that view and are estimates:

* the SRAM's clock-to-output (218 ps typical, 240 ps with the 10% derate
  that the constraints put on it at every corner) and its setup and hold,
  and so the slack of the read and write paths and the 40 ps early SRAM
  write clocks that give the write pins their hold;
* every arc of the tile's slow and fast Liberty views that passes an SRAM;
* the tile's power and so its IR drop, since each SRAM draws its typical
  Liberty power plus 2.5 mW (about 8.4 mW in all).

DRC and LVS see the SRAMs as black boxes.

Changes in this release
-----------------------

These changes of the RTL since its freeze are seen at the tile's ports.

* The time at the partitions' pins now trails the time base by two core
  cycles instead of one, because each partition takes it from a copy
  register beside its pins. A record's stamp is therefore one count smaller
  than before for the same dword arrival.
* The capture outputs come from two port registers that take turns, through
  a 2:1 multiplexer. ``cap_tready`` reaches only the D pins of 15 flops and
  no clock gate. The capture latency is still seven core cycles.
* A settings write reaches its lane 2 to 9 APB cycles after the access,
  against one before, because the lanes take their words in turn, one a
  cycle. A write to LANE_ENABLE reaches the lanes one per cycle, and a value
  that a second write replaces before the lane's turn is never sent.
* A frame whose last piece the age or pause limit closed just before its
  end now ends with an end record, a last piece of one data word with a
  dword count of 0 that carries the CRC result. The capture memory writer
  must accept it.
* Each header carries the number of records that the lane could not queue
  since its previous record (bits [201:194], saturating at 255).

Release 1.2 changes what the capture memory and the management subsystem
see in these ways:

* Frame data is descrambled with the SAS and SATA scrambler sequence
  (32'hC2D2768D first), and frames started by SATA_SOF are checked with
  SATA's CRC. Earlier layouts recorded every real frame with wrong data and
  a CRC error.
* A run of repeats that the age limit cuts goes on in a further run record,
  which may count 1. A frame with no data dword leaves one record, a whole
  piece with a dword count of 0 that holds the end delimiter and carries
  the CRC error flag. At 24G a frame cut by the next start delimiter keeps
  its last dword in a last piece in every dword position.
* ``cap_tvalid``, ``apb_pready`` and ``apb_pslverr`` fall with their reset
  pins, not at the next clock edge.
* An APB reset no longer reaches the core or the lanes before the reload
  that follows it, so a lane that is disabled by that reload counts nothing
  as lost, and frames that ended before the reset are recorded.

Release 1.3 changes one thing that the capture memory sees:

* At 24G, a frame without a data dword that follows at once a frame cut
  by its start delimiter keeps its record wherever its delimiters fall in
  a codeword. Before, when its SOF and EOF came in one lane clock, the
  record was lost and counted in the lane's next header. A lane loses such
  a record only when its queue lacks room, as every other record.

Known limits
------------

* The capture port carries one word per core cycle and the merge retires at
  most one record every two cycles. Eight lanes at 24G use about 60% of the
  port with frame records. A lane that records every primitive loses about
  half of them, and counts them in its headers.
* A core reset cuts a record that is leaving the capture port without
  ``cap_tlast``. The capture memory writer must treat a header word
  (``cap_tuser[3]``) that arrives before ``cap_tlast`` as the end of a cut
  record.
* Records of a lane that was disabled, in reset or stalled can come out
  later than newer records of other lanes, by at most the time for which it
  was left out.
* A stalled lane stays stalled until software clears it in the STALL
  register.
* Stamps count core clocks (941 ps) and wrap after 2^48 of them, about 3.1
  days. Two stamps compare correctly only while they are less than 2^47
  counts apart.

What the chip provides
----------------------

* The PHY row to the south, at the tile's lane pitch and order, with each
  lane's data at the tile pin within 620 ps of its recovered clock.
* ``core_clk`` and ``scan_clk`` at the north centre, and a core clock tree
  that balances the tile's insertion.
* A capture memory writer to the north that meets the capture port's
  budgets and follows AXI4-Stream.
* APB from the management subsystem at the west end.
* The three kinds of reset, the static test controls, and scan patterns that
  mask the crossings.
* VDD and VSS bumps in the pattern above, and no chip wiring over the tile.
