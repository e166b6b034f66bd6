# Bad floorplan for the floorplan check: one PHY data pin moved to the north
# edge of a placed lane, which breaks both its edge and the bit order.
set die [[ord::get_db_block] getDieArea]
set top [expr {[$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
place_pin -pin_name {lane_rx_data[7]} -layer M5 -location [list 20.0 $top] -force_to_die_boundary
