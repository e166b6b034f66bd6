# Hand-off views that the layout stages do not write

source flow/settings.tcl

set results_dir $::env(RESULTS_DIR)
set views_dir $results_dir/handoff_views
file mkdir $views_dir
set view $::env(HANDOFF_VIEW)

# Constraints of both modes as the final session reads them
if {$view eq "sdc"} {
  source flow/common.tcl
  set ::clock_tree_built 1
  load_stage $results_dir/6_final.odb
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $views_dir/$level.func.sdc

  # The first change of mode drops the functional constraints.
  set_mode shift
  read_sdc constraints/$level.shift.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $results_dir/6_final.spef
  read_spef -corner fast $results_dir/6_final.spef
  write_sdc -mode shift -digits 4 $views_dir/$level.shift.sdc
  exit
}

# The tile's abstract and timing views. The partition's own come from
# flow/views.tcl, which the tile's flow reads.
if {$level ne "hunter_tile"} {
  error "HANDOFF_VIEW $view: only the tile's views are written here"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set lane_views [file dirname $results_dir]/$lane_master/views
read_lef [file dirname $results_dir]/sram/$sram_master.lef
read_lef $lane_views/$lane_master.lef

if {$view eq "abstract"} {
  read_db $results_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  exit
}

# One corner a session, since a view written with several corners loaded
# takes the slow clock-to-output at the fast corner too. The SRAM has a
# typical view alone, which every corner takes with the constraints' derate.
source flow/common.tcl
set tag [dict get [list slow $slow_tag typical $typical_tag fast $fast_tag] $view]
foreach file [cell_libraries $tag] {
  read_liberty $file
}
read_liberty $platform_dir/lib/NLDM/$sram_master.lib
read_liberty $lane_views/${lane_master}_$view.lib
read_db $results_dir/6_final.odb

# The port drivers stay out of the view, which would otherwise count the
# clock port's driver into every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set functional_clocks [lmap clock [all_clocks] { get_name $clock }]

# One view serves both modes, as the partition's does: the test controls
# are freed, scan_clk reaches the registers through the clock muxes beside
# the functional clocks, and the scan ports are timed against it.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group scan_clk -group $functional_clocks
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_input_delay -clock scan_clk 0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk 0 [get_ports {scan_out[*]}]
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef
write_timing_model -library_name ${level}_$view $views_dir/${level}_$view.lib
