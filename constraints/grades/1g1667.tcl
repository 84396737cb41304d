# 1.1667 GHz grade (112 GBd)
set grade 1g1667

# CLOCKS
set core_period 857
set axi_period 1714
set core_setup_uncertainty 25.7
set axi_setup_uncertainty 51.4

# TOP PORT BUDGETS
set axi_budget 940
set event_budget 385
set top_scan_budget 215

# LANE PORT BUDGETS
set broadcast_budget 460
set config_budget 500
set status_budget 430
set reset_budget 400
set lane_scan_budget 365
