foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/place.def

save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/place.png
