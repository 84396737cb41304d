# LANE OUTLINE
# Sized from the lane placed and repaired at FIR_TAPS = 3: 4,729 um2 of
# cells, taps included. With 10% for clock, hold and repair buffers that is
# 5,202 um2, and 62% utilization asks for a core of 8,390 um2, or 129.5 x
# 64.8 um at 2:1. The core is 2,404 sites by 240 rows (129.816 x 64.8 um,
# 8,412 um2), inside a die of 130.896 x 65.88 um. That width with a 2.16 um
# channel gives the top a lane pitch of 133.056 um, a multiple of the
# 1.728 um that the site and the vertical tracks share.
set core_rows 240
set core_sites 2404
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
