Hunter-CAP integration notes
============================

Hunter-CAP is a hard tile of about 640 x 117 um that captures the eight
lanes of one SAS wide port and sends time-stamped records on a 256-bit
AXI4-Stream port. The chip carries four of them, each placed between its
PHY row to the south and the capture memory writer to the north. The tile
routes its signals on M1 to M7 and its power mesh on M8 and M9, so no chip
wire can cross it. The outline and the pin positions are estimates until
RTL freeze, when they are fixed and the LEF view gives them.

The function of each port is specified in the interface specification.
The plan describes the design, its floorplan and clocking, and how the
budgets below are shared inside the tile.

Ports
-----

Input budgets give the latest arrival at the tile pin, and output budgets
the time that the receiver needs after the tile pin. Both count from the
clock edge as it arrives, on average, at the tile's port registers, so they
already include the tile's clock insertion. Every port has a flop behind it
except ``cap_tready``, which reaches only flop D pins in the capture FIFO.
The capture outputs pass a 2:1 multiplexer after their two port registers.
Every minimum budget is 0.

=============== ============================================ ================== =============== ======================
Interface       Pins                                         Place              Clock           Budget
=============== ============================================ ================== =============== ======================
PHY, lane i     ``lane_rclk_<i>``, ``lane_rst_n_<i>``,       south edge, under  ``lane_rclk_i`` input 620 ps
                ``lane_rx_data_<i>[39:0]``,                  lane i at a 96 um
                ``lane_rx_rate_<i>[1:0]``                    pitch, lane 0
                                                             westmost, in bit
                                                             order
capture         ``cap_tdata[255:0]``, ``cap_tvalid``,        north edge,        ``core_clk``    output 425 ps
                ``cap_tlast``, ``cap_tuser[7:0]``            centre
capture ready   ``cap_tready``                               north edge,        ``core_clk``    input 470 ps
                                                             centre
core            ``core_clk``, ``core_rst_n``                 north edge,
                                                             centre
APB             ``apb_clk``, ``apb_rst_n``, ``apb_psel``,    west end           ``apb_clk``     input and output
                ``apb_penable``, ``apb_pwrite``,                                                2,250 ps
                ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
                ``apb_prdata[31:0]``, ``apb_pready``,
                ``apb_pslverr``
test            ``scan_clk``, ``test_mode``, ``scan_en``,    west end           ``scan_clk``    input and output
                ``scan_in[35:0]``, ``scan_out[35:0]``                                           4,500 ps in shift
=============== ============================================ ================== =============== ======================

The PHY's lane pitch must match the tile's partition pitch of 96 um, and its
lanes must come in the tile's order. ``test_mode`` and ``scan_en`` are
static and must be 0 in function mode.

Clocks
------

=================== ================================= =================== =====================================
Clock               Frequency                         Source              Insertion in the tile
=================== ================================= =================== =====================================
``core_clk``        1.0625 GHz                        chip PLL            at most 595 ps
``lane_rclk_<i>``   562.5, 300 or 150 MHz at 24G, 12G PHY lane i          at most 350 ps
                    or 6G, spread down to -5,000 ppm
``apb_clk``         200 MHz                           management
                                                      subsystem
``scan_clk``        100 MHz                           tester              shift only
=================== ================================= =================== =====================================

All clocks are asynchronous to each other. The core clock's setup
uncertainty inside the tile is 28 ps, and the PLL's jitter must fit in it.
A lane clock may stop at any time, for instance when its PHY loses the
signal. The tile then flags that lane stalled, and the other lanes go on.
The Liberty views give each clock's insertion, and the chip's clock tree
must balance ``core_clk`` at the tile pin against it.

Resets
------

``core_rst_n``, ``apb_rst_n`` and each ``lane_rst_n_<i>`` are asynchronous
and active low. Each may be asserted at any time and for any length,
alone or with the others. Inside the tile a reset takes effect at once and
is released two clocks of its own domain after the pin rises, so a lane
reset is released only once its lane clock runs. What each reset does alone
is specified in the interface specification (section Resets). While the
APB reset lasts ``apb_pready`` is low, and while the core reset lasts
``cap_tvalid`` is low.

A core reset restarts the tile's time base at 0. To compare stamps across
the four tiles, their ``core_rst_n`` pins must be released in the same core
clock cycle. Even then two tiles can differ by one count, because each
synchronizes the release on its own.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are 1, and every clock in the
tile is ``scan_clk``. The tile has 36 chains. Lane i's chains are on bits
4i to 4i+3 of ``scan_in`` and ``scan_out`` and the top's on bits 32 to 35.
The longest chain is expected to hold about 2,130 flops, 21.3 us of shift at
100 MHz. The ASAP7 scan flop has only an inverted output, so a chain
inverts between flops, and the netlist gives each chain's order.

Power
-----

The tile has one supply, VDD and VSS, with its pins on M9. The integrator
places a VDD and a VSS bump every 50 um over the tile. The tile keeps its
static IR drop within 3% per rail measured from those bumps, 1% inside each
lane partition and 2% in the top, with each SRAM counted at 2.5 mW (80 mW
for the 32). The drop in the package and the bumps is outside that figure.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

======================= ==============================================================
View                    Contents
======================= ==============================================================
GDS                     the tile, with the top and the eight partitions merged
LEF                     the tile's outline, pins, signal obstructions up to M7 and
                        supply pins on M9
Liberty                 the tile's timing at the slow, typical and fast corners,
                        function mode
netlist                 Verilog of the tile with scan, each partition as its own
                        module
SPEF                    parasitics of the top and of each partition
SDC                     each level in function and shift mode
databases               the routed layout of the top and of the partition
latency table           intended and achieved core-clock latency of each SRAM and
                        each scheduled register group at the slow corner
======================= ==============================================================

What the integrator provides
----------------------------

* The PHY row to the south, at the tile's lane pitch and order, with each
  lane's data at the tile pin within 620 ps of its recovered clock.
* ``core_clk`` at the north centre and a tree that balances it against the
  tile's insertion.
* A capture memory writer to the north that meets the capture port's
  budgets and follows AXI4-Stream, holding ``cap_tready`` low for as long as
  it must.
* APB from the management subsystem on the west.
* The three kinds of reset, the scan clock and the static test controls.
* VDD and VSS bumps every 50 um, and no chip wiring over the tile.

Known limits
------------

* The design is not signed off yet. The README's table of targets against
  measured results gives its state, and the plan's sizes are estimates
  until the first synthesis and placement records replace them.
* The SRAMs are the kit's ``fakeregfile_128x64``. They have an abstract
  layout and a typical-only Liberty view, so their timing and power are
  estimates and their cells are empty in the GDS.
* There is no scan capture mode in this release. The chains can be shifted
  and checked, but no test pattern can be captured.
* The capture port carries one word per core cycle and the merge retires at
  most one record every two cycles. Eight lanes at 24G use about 60% of the
  port with frame records. A lane that records every primitive can exceed
  its buffer, and the loss is reported by the drop flag of its next record
  and in ``LANE_DROPS``.
* A core reset cuts a record that is leaving the capture port without
  ``cap_tlast``. The capture memory writer must treat a header word
  (``cap_tuser[3]``) that arrives before ``cap_tlast`` as the end of a cut
  record.
* Records of a lane that was disabled, in reset or stalled can come out
  later than newer records of other lanes, by at most the time for which it
  was left out.
* A stalled lane stays stalled until software clears it in the STALL
  register. After a core reset, a lane whose clock has stopped stays in
  reset until its clock runs again.
* Stamps count core clocks (941 ps) and wrap after 2^48 of them, about
  3.1 days. Two stamps compare correctly only while they are less than 2^47
  counts (about 1.5 days) apart.
* ``RS_SYMBOLS_PER_CLOCK`` may change after the first synthesis. It changes
  neither the ports nor the line rate.
