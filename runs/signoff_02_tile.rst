Sign-off 2: the tile's DRC deck to its end
==========================================

The first tile sign-off (``signoff_01_tile``) left the DRC deck out, since it
would have run past the time left. This run gives the deck alone
(``--only drc``, seven jobs) the same layout: the GDS of ``route_04_tile``,
with the partition of ``route_02_lane`` inside it. Together the two runs
cover every check of the sign-off on that one layout. An ``--only`` run is no
sign-off, so its verdict is PARTIAL.

The deck ran 258 rules on 281 of the die's 1,404 windows of 10 um, the share
that the sign-off draws on a die of this size, in 76 minutes. The GDS held
every wire, via and cell of the database. One rule outside the stock set
failed::

  fail rule/M6.W.2: 480 of 'Max. vertical width of M6 : 640nm' at (477.48, 125.08),
       (482.88, 125.08), (477.67, 128.28) and 477 more
  note: 161552 markers lie in 17 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL hunter_tile (not signed off): open: drc

The stock markers are mostly via enclosures of the grid's via arrays
(V5.M6.AUX.2 64,415, V4.M5.AUX.2 35,025, V2.M3.AUX.2 15,120, V7.M8.AUX.2
10,260) and the cells' own abutment rules (LIG.S.4-5 10,013, M1.S.2 9,969).
The markers that a partial run of the first 18 windows had shown in other
judged rules (GCUT.AUX.1, M4.W.5, V7.M7.EN.1, M5.W.5, V1.M2.EN.2, M2.A.1) are
not in the full run's count, which leaves out markers that a window's edge
cuts.

Diagnosis
---------

The M6.W.2 markers repeat at the M5 straps' 5.4 um pitch over the SRAM band
(y of 119 to 158 um). They are the M6 landings of the via stacks from the
SRAMs' M5 straps to the 1.6 um M8 straps, each as tall as the M8 strap,
where the rule allows 0.64 um. The grid over the SRAMs is reworked in the
next run, together with its IR drop.

================================== =================
Figure                             Value
================================== =================
judged DRC markers                 480 (M6.W.2)
stock markers                      161,552
deck run time, seven jobs          76 min
================================== =================
