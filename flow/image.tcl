foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_LEFS)] {
  read_lef $lef
}
set stage $::env(IMAGE_STAGE)
read_def $::env(BUILD_DIR)/$stage.def

save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/$stage.png
