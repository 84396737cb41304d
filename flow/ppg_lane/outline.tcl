# LANE OUTLINE
# The first synthesis gave 4,454 um2 in 30,522 cells, 5,914 of them plain
# flops. Scan flops add 0.073 um2 each (4,885 um2), clock, hold and repair
# buffers 10% (5,374 um2), and 62% utilization makes a core of 8,667 um2.
# At 2:1 that is 131.7 x 65.8 um, here 2,440 sites by 244 rows
# (131.76 x 65.88 um), inside a die of 132.84 x 66.96 um.
set core_rows 244
set core_sites 2440
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
