foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# cells, partitions and pins without the supply grid; cells are drawn only at 0.25 um a pixel or finer
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
