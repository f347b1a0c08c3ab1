# Picture of a placed or routed level from its DEF

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and the upper metal; the lower signal layers and the
# supply straps of TopMetal2 would hide the rest
set options {}
foreach layer {Metal1 Metal2 Metal3 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
