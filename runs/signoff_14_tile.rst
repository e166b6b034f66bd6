Sign-off 14, top: the crossings' shift hold on their own branch
=================================================================

``signoff run signoff/hunter_tile.toml -j 10 --record`` at commit fd7b652
on ``route_35_tile``, beside the partition's ``signoff_14_lane``. It took
1,899 s::

  SIGNOFF FAIL hunter_tile (not signed off): 27 passed; failed: slack,
  levels; not applicable: frozen, antenna, rebuilt, faults, record
  fail hold/shift/FF: -0.001224 ns (at least 0),
    gen_lane[2].u_lane_registers.u_channel.held[2]$_DFFE_PP_/QN to
    u_lane2/cfg_data[2]; 2 of 23327 endpoints miss, by 0.002334 ns in all
  fail hunter_lane: .../so_lane_r12/report.json says PASS, but changed
    since: rtl/tile/apb_regs.sv

The reset path into the settings registers is closed: setup at SS is
+30.9 ps (``u_lane7/rec_kind[1]`` to ``u_merge.gen_copy[7].head[34]``).
Two misses remain.

The shift hold miss is the crossing from the APB tree into a partition's
settings inputs, which route_33_tile had passed by 1.8 ps. The flow read
+7.0 ps on the same path, 8.2 ps more than the sign-off. The ECO gives the
APB-to-core crossings 15 ps more hold margin for that reason, but the
partitions' settings pins, which are no registers of the top, got none.
The ECO's third and fourth rounds now delay each of those pins to 21 ps of shift hold slack at FF (91 buffers at 79 pins on
this layout). The result is ``route_36_tile``.

The levels check read an earlier partition run, left beside this run's
output folder from before the APB mask repair. The partition's own run on
this RTL (``signoff_14_lane``) had passed. The stale folder was removed.

==================== ================= =================
Figure               signoff_14_tile   signoff_13_tile
==================== ================= =================
setup at SS          +30.9 ps          +22.8 ps
hold at FF, func     +4.3 ps           +4.7 ps
hold at FF, shift    **-1.2 ps**       +1.8 ps
IR drop VDD / VSS    1.530 / 1.887 %   1.491 / 1.887 %
power                326.6 mW          326.9 mW
coverage             99.38 / 98.47 %   99.38 / 98.47 %
mutants (control)    93.3 (75.0) %     90.0 (75.0) %
==================== ================= =================

The new ``stall`` case killed the settings toggle's survivor. Four mutants
survived:

  survivor 0 (all): rtl/tile/record_writer.sv:189: synced stuck at 1
  survivor 16 (all): rtl/lane/time_stamp.sv:35: upper_binary term stuck at 0
  survivor 91 (control): rtl/lane/record_build.sv:390: next_run_continued's
    term stuck at 0 (in lane 7; lane_records exercises lane 2)
  survivor 93 (control): rtl/lane/hunter_lane.sv:232: 'coded_enable &&
    coded_valid' stuck at 1, in the logic of u_lane3.status_code_error

What failed or went unchecked
-----------------------------

Slack and levels failed, as above. The own checks did not run on this
layout.
