# TOP GRID
# Rails on M1 and M2, M5 and M6 straps over the top's own rows, and M7 straps
# across the whole die as the top's supply pins. The lanes take their supply
# from the M7 straps through their M6 pins, the SRAMs from the M5 straps
# through their M4 pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name lanes -macro -cells ppg_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name srams -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
