# Price of timing in laypnr's repair. At its default a percent of the period
# is worth about 2.7% of area, which turned the buffering of the tile's long
# nets down (RSZ-9933), so timing is bought more dearly here.
set_opt_config -area_per_period 20

# laypnr's repair also buffers the nets into and over hardened blocks
# against their neighbours' noise, which no limit of this design asks for.
# On the tile's global route it put 13,642 buffers on 10,129 nets, which took
# setup from -92.3 to -436.6 ps and left the route over capacity.
if {$::level eq "hunter_tile"} {
  set_signoff_parts -noise_cures 0
}
