# Picture of a placed level from its DEF

set level $::env(DESIGN_NAME)
set stage $::env(PICTURE_STAGE)
set results_dir $::env(RESULTS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "hunter_tile"} {
  read_lef [file dirname $results_dir]/sram/fakeregfile_128x64.lef
  read_lef [file dirname $results_dir]/hunter_lane/views/hunter_lane.lef
}
read_def $results_dir/$stage.def

# Cells and macros only: the power grid, the pins and, on a routed level,
# the fillers would hide them.
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Pins {Instances/Physical/Fill cell}} {
  lappend hidden -display_option [list $control false]
}

# The viewer draws no cell narrower than a few pixels, so the die is drawn
# at 0.15 um a pixel and then scaled down to 1,200 pixels across.
set picture $::env(PICTURE_FILE)
set drawing [file rootname $picture]_full.png
save_image -resolution 0.15 {*}$hidden $drawing
exec convert $drawing -resize 1200x $picture
file delete $drawing
