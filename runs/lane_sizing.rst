Lane sizing by RS_SYMBOLS_PER_CLOCK
===================================

The plan sets ``RS_SYMBOLS_PER_CLOCK`` after the first synthesis, to the
value whose lane comes nearest 24,000 cells. We synthesized ``hunter_lane``
at every value from 4 to 8 with the project's synthesis script and the
lane's functional constraints, changing only the package constant.

===== ======== ======= ==============
Value  Cells   Flops   Cell area um2
===== ======== ======= ==============
4     27,001   7,391   4,278
5     27,061   7,363   4,280
6     27,276   7,335   4,286
7     27,236   7,307   4,294
8     27,098   7,279   4,280
===== ======== ======= ==============

The count hardly moves with the value. The syndromes are taken at the line
rate of four symbols a clock whatever the value, and a wider Chien and
Forney stage shortens the delay line that holds the data symbols by about
as many flops as it adds in logic. The value therefore stays at 4, the
plan's value and the one nearest 24,000. The lane is about 3,000 cells
over the planned 24,000 because it has about 2,000 more flops than the
plan's 5,300: the record builder's four-word queue, the lane FIFO and
the port flops hold most of them. The limit of 48,000 cells a lane is
not at risk.
