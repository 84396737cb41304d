# TOP OUTLINE
# As wide as the lane row: four lanes of 132.84 um with three channels of
# 5.4 um, so that each lane's origin stays on the common track grid
# (138.24 um apart, a multiple of 1.728 um). The height holds the lanes
# (66.96 um), the broadcast band, the SRAM row (42 um) and a north band for
# the pins, 129.6 um in all. The core is the whole die, because the lanes
# stand on its edges.
set lane_pitch 138.24
set die_width 547.56
set die_height 129.6
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
