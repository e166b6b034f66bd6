Sign-off 1: the routed partition, logic, timing and layout groups
=================================================================

The first sign-off run on the routed partition of ``route_01_lane``
(layout of commit 07a327b, before the two constraint fixes below) took the
logic, timing and layout groups, 31 minutes at six threads. The function
group ran in CI, and the decks were left out.

Lines from the run::

  PASS  placement    4 of 4 items passed
  FAIL  structure    4 of 6 items passed
          fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0_0
          fail unread_input: 2 unread inputs not listed ...: cfg_data[6], cfg_data[7]
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 2154 crossings with no [[crossing]] entry
  PASS  routing, equiv, rtl, parasitics, electrical, corners, constrained, clocks, exceptions, grid
  FAIL  slack        33 of 36 items passed
          fail setup/shift/SS: -0.38672 ns, time_gray[12] to u_time_stamp.u_sync.first_stage[12]
  FAIL  sdc          21 of 22 items passed
          fail input_delay/func: scan_in[0]: [-0.2191, -0.1191] ns against the mean clock arrival at SS
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed

Causes and fixes
----------------

* The shift-mode constraints bounded ``time_gray`` by a maximum delay but
  also kept its port delay of 3 ns, which counts into the bound. The bus
  now takes no port delay in shift mode, as in the functional mode, and
  keeps its functional bound of 150 ps with its hold check cut.
* The functional scan port delays counted from the clock source, not from
  the mean clock arrival; they now use the mean arrival.
* The lockup latch and the two reserved settings bits are listed under
  ``[[allow]]``, and the crossings that the run drafted are listed with
  their schemes and reasons.

All three went into commit 04c0375; the run has not been repeated on them.

Figures
-------

================================== =================
Figure                             Value
================================== =================
setup slack, functional, SS        +97.1 ps
hold slack, functional, FF         +8.5 ps
hold slack, shift, FF              +8.5 ps
clock latency (largest)            311.5 ps
clock skew (largest)               100.4 ps
power, TT workload                 5.59 mW
static IR drop                     0.10% (limit 1%)
placed cells, cell area            32,530, 5,355 um2
utilization after routing          61.8%
================================== =================

The clock skew figure is the sign-off's own, over registers of both
clocks; the partition's targets (100 ps core, 80 ps lane, outside
scheduled offsets) are measured by our own script, which is not written
yet.
