# laypnr's own repair settings for the top's placement
# At the default price of period in area, setup repair stopped after its
# first steps (RSZ-9960) with the rotator and the SRAM address paths still
# missing. The die has room, so 1% of the period is priced at 20% of area,
# and the ends within reach are closed even while the worst end misses.
set_opt_config -area_per_period 20 -close_reachable 1
