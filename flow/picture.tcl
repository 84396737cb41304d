foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# LAYOUT PICTURE
# Placement and routing, without fill and the supply grid
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Instances/Physical/Fill\ cell false} $::env(IMAGE)
