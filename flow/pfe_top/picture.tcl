# Picture of a top layout from its DEF: macros, cells and pins, without the supply grid

read_lef $env(TOP_TECH_LEF)
foreach lef $env(TOP_LEFS) {
  read_lef $lef
}
read_def $env(TOP_DEF)

save_image -resolution 0.27 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Regions false} \
  $env(TOP_IMAGE)
