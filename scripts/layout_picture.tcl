read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
