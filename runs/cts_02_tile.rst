Clock tree 2: the tile's core clock on a trunk of its own
=========================================================

The stock tree of ``route_04_tile`` reached the top's registers 431 to
824 ps after the core clock pin, 15 levels deep, and its hold repair took
18.9% of the top's cell area. These runs built the core clock's trunk by
script instead (``scripts/clock_trunk.tcl``) and let the tree builder work
only below it. Each run took the placed tile of ``route_04_tile`` through the
clock-tree stage alone, at four threads, in a scratch folder. Latencies are
the flow's own estimates at the slow corner without derates.

Trunk
-----

The core clock enters at the north centre, passes its scan clock mux and a
root buffer beside the pin, drops 75 um to a spine 2 um above the partitions'
north edges, and splits there as a binary tree (BUFx16f, a repeater on every
segment over 100 um) to one leaf over each partition's ``core_clk`` pin. Each
leaf drives its partition's pin and four taps (BUFx12f), a gated and a plain
one for each half of the partition's column. Every clock gate of the top
joins the nearest gated tap, and every other register the nearest plain one.

================================== ============= ===================================
Run                                Partition pin Finding
================================== ============= ===================================
c: trunk on the default layers     410.9 ps      96 um segments took 57 to 77 ps each
d: trunk on M6 and M7, twice wide  356.2 ps      read path's gated trees 280 to 320 ps deep
f: tree builder over the whole net n/a           rebuilt the tree from the pin: 512 to 884 ps
g: gate copies, gated/plain taps   358.0 ps      hold cells 7.0%; gate enables -152 ps
h: taps fed from higher up         +85 ps later  the taps' wires loaded the trunk
i: gates fed from higher up        358.0 ps      kept, see below
================================== ============= ===================================

Balancing
---------

The partitions' registers see their pin 222 ps late on average (the
partition's own clock report), so the reference is the mean pin arrival plus
222 ps, 580 ps in run i. Each tap is delayed by BUFx4 cells until its latest
group of registers (one clock gate's, or those without a gate) meets the
reference. A gate whose registers are still late takes its clock from higher
up its tap's tree, and one that is early gets its own delay. Clock gates get
a copy for every 48 um column and every 64 registers, since the read path's
pair gates clocked words of two lanes' groups 100 um apart and the capture
output's rows 261 registers each. The SRAM clock pins, which stay off the
tree until it stands, each get a buffer hung on the net along their branch
that comes nearest the schedule (the reference, 40 ps earlier for the write
clocks), and a delay if still early.

Run i, the committed version::

  reference 580.0 ps: partitions' pins 358.0 ps and their own 222.0 ps
  54 of 180 clock gates delayed, 138 fed from higher up
  41 of 64 SRAM clock pins within 10.0 ps of the schedule
  hold cells 7114, 637.0 um2 of 9721.5 um2 cell area (6.55%)

================================== ================ ================
Figure (clock-tree stage)          route_04_tile    run i
================================== ================ ================
partition pins                     about 450 ps     358 ps
top registers                      431 to 824 ps    mostly 565 to 605 ps
hold cells, share of cell area     11.0%            6.6%
core setup WNS after repair        -92.4 ps         -92.7 ps
================================== ================ ================

Open
----

* A session that reads the saved database prices the trunk about 85 ps
  slower than the session that built it, which knew the trunk's layers. The
  route stage therefore sets the trunk's layers again before global routing;
  the routed and extracted figures decide.
* The worst setup paths are still the clock-gate enables of the capture
  output, from the ``cap_tready`` port (about -150 ps): a gate's clock comes
  a gate and a buffer ahead of its registers, and the port's budget leaves no
  room for that. Registering ``cap_tready`` before it gates the rows would
  remove the path; that is an RTL change after freeze.
* A repair of the control nets at global route, tried in a route stage on
  run i, buffered 10,124 long wires with 22,233 cells and took setup to
  -416.8 ps. It was taken out, and the control nets are repaired after the
  tree only.
