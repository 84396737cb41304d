# 1.25 GHz grade (120 GBd)
set grade 1g25

# CLOCKS
set core_period 800
set axi_period 1600
set core_setup_uncertainty 24
set axi_setup_uncertainty 48

# TOP PORT BUDGETS
set axi_budget 880
set event_budget 360
set top_scan_budget 200

# LANE PORT BUDGETS
# The top's shares of the broadcast, configuration, status and reset paths are wires and registers that
# do not scale with the period, so they stay as in the 1.1667 GHz grade and the lane keeps the rest.
set broadcast_budget 460
set config_budget 500
set status_budget 430
set reset_budget 400
set lane_scan_budget 350
