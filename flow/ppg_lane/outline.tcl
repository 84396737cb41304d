# LANE OUTLINE
# Sized from the first routed lane: 4,774 um2 of cells with taps, and 62%
# utilization asks for a core of 7,700 um2, or 124.1 x 62.05 um at 2:1. The
# core is 2,308 sites by 228 rows (124.632 x 61.56 um, 7,672 um2), inside a
# die of 125.712 x 62.64 um. That width with a 2.16 um channel gives the top
# a lane pitch of 127.872 um, a multiple of the 1.728 um that the site and
# the vertical tracks share.
set core_rows 228
set core_sites 2308
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
