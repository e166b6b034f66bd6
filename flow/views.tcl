# Views of the routed partition for the top

source flow/settings.tcl

set results_dir $::env(RESULTS_DIR)
set views_dir $results_dir/views
file mkdir $views_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The abstract, or with VIEW_CORNER set the Liberty of that corner
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $results_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  exit
}

# One corner a session, since a view written with several corners loaded
# takes the slow clock-to-output at the fast corner too.
set corner $::env(VIEW_CORNER)
set tag [dict get [list slow $slow_tag typical $typical_tag fast $fast_tag] $corner]
source flow/common.tcl
foreach file [cell_libraries $tag] {
  read_liberty $file
}
read_db $results_dir/6_final.odb

# The port drivers stay out of the view, which would otherwise count the
# clock port's driver into every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# One view serves both modes of the top: the test controls are freed, so that
# scan_clk reaches every register through the clock muxes beside the
# functional clocks, and the scan ports are timed against it.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# Only one side of each clock mux runs in a mode. Paths between scan_clk and
# the functional clocks would otherwise enter the view's minimum period of
# scan_clk (10.31 ns, from a lane_rclk launch into a scan_clk capture).
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk lane_rclk}
unset_path_exceptions -to [get_ports {scan_out[*]}]
# The settings and status ports are crossings in the functional mode, where
# their hold is cut, but in shift mode both sides run on scan_clk and the
# partition's own shift constraints check their hold. The view keeps those
# hold arcs, so that the top's shift repair sees the paths that flat timing
# checks (-243.6 ps in route_06_tile's flat run, which the view had hidden).
unset_path_exceptions -hold -from [get_ports {cfg_data[*] cfg_toggle status_ack}]
unset_path_exceptions -hold -to [get_ports {cfg_ack cfg_reload status_data[*] status_toggle}]
set_input_delay -clock scan_clk 0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk 0 [get_ports {scan_out[*]}]
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef
write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib
