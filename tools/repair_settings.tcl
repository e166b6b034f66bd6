# Price of timing in laypnr's repair. At its default a percent of the period
# is worth about 2.7% of area, which turned the buffering of the tile's long
# nets down (RSZ-9933), so timing is bought more dearly here.
set_opt_config -area_per_period 20
