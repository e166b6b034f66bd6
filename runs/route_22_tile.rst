Route 22: write SRAM taps left alone in the last ECO round
==========================================================

The last ECO round of ``route_21_tile`` delayed the write taps of lanes 0
and 7 by about 11 ps, although their pins were only 5 to 9 ps early and
every row of the latency table was within 15 ps before the round. A write
clock that comes later needs the same time again as hold on each of its
four SRAMs' write inputs, and the round's hold repair added 234 cells,
which took the top's hold cells from 9.99% to 10.16% of its cell area. A
later read clock costs no hold. The round now moves a write tap only when
its pins lie over 10 ps early on average, and a read tap, as before, when
over 5 ps early (f87fbb7).

This run took the routed database of the clean rebuild at fce2a3a (the
same as ``route_21_tile``'s, see ``runs/signoff_10_tile.rst``) through the
ECO and final stages of f87fbb7, at eight threads. The change to the SRAM
clock script also reran the clock-tree stage of both levels, which gave
the same databases again.

=========================================== ================= =================
Figure                                      route_21_tile     route_22_tile
=========================================== ================= =================
SRAM taps delayed in the last round         read 1, 5, 6;     read 1, 5, 6
                                            write 0, 7
last round: hold cells added, nets rerouted 234, 509          23, 84
router markers after the last round         0                 0
setup at SS, hold at FF (final extraction)  +10.7, +6.9 ps    +10.3, +6.9 ps
hold cells (``check-hold-area``)            837.7 um2, 10.16% 822.3 um2, 9.998%
cell area with tie cells                    8,240.8 um2       8,225.1 um2
=========================================== ================= =================

Before the round the write taps of lanes 0 and 7 stood 5.8 and 9.0 ps
early on average (381.3 and 378.1 ps against 387.1 ps), and the round left
them there. The own checks on this layout::

  check-hold-area   PASS  hold-buffer area below 10.0% of cell area: 10.00%
                          (822.3 um2 in 9368 cells of 8225.1 um2)
  check-utilization, check-channels, check-slvt   PASS (SLVT 2.20%)
  check-flat-timing PASS  37 items; func slow setup core_clk +10.3 ps,
                          func fast hold core_clk +6.9 ps, shift fast hold +6.9 ps
  check-insertion   PASS  core_clk 450.7 ps (at most 595), lane clocks 223.0 ps
                          (at most 350)
  check-skew        PASS  core_clk 49.0 ps (at most 100), lane clocks 33.8 ps
                          (at most 80)
  check-latency     PASS  93 of 93 rows within 15 ps, from -12.6 to +12.6 ps
                          (reference 427.1 ps)
  check-gray-skew   PASS  200.4 ps (under 400)
  make own-timing-checks: 12 passed, 0 failed (the five -bad cases missed,
                          as they must)

The hold share passes by 0.25 um2: about three hold cells more would have
failed it. This is the top's layout for the release's sign-off
(``runs/release_1_0.rst``).
