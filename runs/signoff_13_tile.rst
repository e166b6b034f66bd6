Sign-off 13, top: the repaired RTL's layout
============================================

``signoff run signoff/hunter_tile.toml -j 12 --record`` on
``route_33_tile``'s layout (the flow of 97f66c4) with ``signoff_13_lane``'s
partition, from 07:57 to 08:25 UTC. It wrote the top's figures to
``runs/signoff.csv``::

  SIGNOFF FAIL hunter_tile (not signed off): 27 passed; failed: rtl,
  exceptions; not applicable: frozen, antenna, rebuilt, faults, record

  setup/func/SS         +22.8 ps, scan_in[20] to u_lane5/scan_in[0]
  output_setup/func/SS  +116.1 ps, u_capture_output.port_pointer to cap_tlast
  hold/func/FF          +4.7 ps, within u_capture_output (a scan path)
  hold/shift/FF         +1.8 ps, gen_lane[2].u_lane_registers.u_channel.toggle
                        to u_lane2/cfg_toggle
  slew/func/SS          0 pins over; worst 0.2517 ns (at most 0.32)
  drop/VDD 1.4913 %, 10.4 mV at core_trunk_leaf_u_lane2_sram_write
  drop/VSS 1.8873 %, 13.2 mV at gen_lane[2].gen_slice[3].u_record_ram.u_macro
  power 326.9 mW (workload, TT); lines 99.38 %, branches 98.47 %
  mutants 90 % (control 75 %); rtl_simulation_s 17.3
  placement 4 of 4, routing 6 of 6, DRC 3 of 3, LVS 7 of 7, gatesim 24 of 24

The two failures
----------------

``exceptions``::

  fail paths: 1 of 24 exceptions match no path in any mode: set_false_path
  at constraints/hunter_tile.func.sdc:95

The false path from the reset pins to ``cap_tvalid``, ``apb_pready`` and
``apb_pslverr``, added with the ports' reset repair, matches nothing: the
reset synchronizers' set and clear pins start no timed path, in the
sign-off as in the flow (a session on this layout found none with and
without the exception). It is removed at 635df86. A rebuild of the top
from an empty build folder at that commit (eight threads) gave the same
synthesis, placement, tree and routed database, byte for byte (MD5 of
``5_route.def`` 674c1befab94ac59b02a8e1ae9afd6a1 in both, the route stage
1,645 s); it was stopped in the ECO's first round, for the build of
a88a343.

``rtl``::

  fail registers: 96 of 9944 registers' next states differ from the RTL:
  u_apb_regs.control_mask[0][10], ... and 91 more
  note: 64 registers of the RTL have no partner:
  u_apb_regs.control_mask[0][7], u_apb_regs.control_mask[0][6], ...
  note: 65 registers of the final netlist have no partner: scan_lockup_3_0,
  u_apb_regs.control_mask[0][16], u_apb_regs.control_mask[0][17], ...

``points.txt`` lists 64 ``differs`` at ``u_apb_regs.control_mask[*][15:8]``
and 16 ``unmatched`` each at ``u_apb_regs.apb_prdata[23:8]`` and
``u_config_sync.offer_word``. ``control_mask`` is declared ``[23:8]``, and
the netlist names its bits 8 to 23, as the release 1.0 netlist did; the
check names bits of the RTL from 0, which pairs netlist bit 8 with RTL bit
8 of a 0-based count. The ``equiv`` check (final netlist against the
synthesized one) and the gate-level bench pass on this netlist.

The same check on route_29_tile's layout with the RTL of 569be92 (``signoff
run --only rtl``, a worktree of that commit, 243 s) passed 6 of 6, so the
check has not changed since release 1.0's run. On the placed netlist
(``-D layout=2_place``, its own ``--out``) the check fails the same 96
registers with the repaired RTL (245 s), and passes 6 of 6 (55 s) with the
array declared ``[15:0]``, which holds the same sixteen bits in the same
order. So the check pairs the bits of the ``[23:8]`` array with the wrong
netlist registers in this RTL; the netlist's cone of
``control_mask[0][8]`` is the same as release 1.0's (``pwdata_port[8]``,
the address and the access flops). The declaration is 0-based from
a88a343, whose layout is not yet built.

Against the earlier layouts
---------------------------

The top's figures against ``signoff_12_tile`` (the release 1.1 candidate)
and release 1.0 are in the README's status table. Better: setup (+22.8 ps
against +8.0 and +19.0), hold cells (7.24% by the own check), Gray bus
skew (138.0 ps). Worse, within their targets: shift hold +1.8 ps (an
APB-to-partition crossing, which the ECO gives no extra margin), core
insertion 493.1 ps and skew 87.9 ps after the offsets, VDD drop 1.491%,
SLVT 2.64%.

Mutants that survived, as the check lists them::

  survivor 0 (all): rtl/tile/record_writer.sv:189: synced stuck at 1
  survivor 3 (all): rtl/tile/config_channel.sv:43: toggle stuck at 0 in
    'end else if (started) begin'
  survivor 16 (all): rtl/lane/time_stamp.sv:35: upper_binary term stuck at 0
  survivor 91 (control): rtl/lane/record_build.sv:390: next_run_continued's
    term stuck at 0

Survivors 3 and 91 are in logic of the repairs. For 91, ``lane_records``
now sends 130 IDLE, a SYNC and three IDLE on lane 2 (c6716b0); with the
mutant put into the RTL by hand that run failed ("130 IDLE, SYNC, 3 IDLE
left 3 IDLE run records ('{'h81, 'h1, 'h3}) and 1 of the SYNC", besides the
model's comparison), and it passes on the RTL. Survivor 3 has no new case
yet.

What failed or went unchecked
-----------------------------

The two failures above. The own checks on this layout: scan shift (36
chains), both four-state checks and the area checks pass; the timing
checks pass but for the latency table (two rows over by 0.4 and 0.5 ps).
