source $::env(FLOW_DIR)/load.tcl

# WELL TAPS
# The kit allows 30 um from any cell to a tap along its wells, and taps every
# 25 um leave margin at row ends. Rows stay 1.08 um clear of macros.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUT)
