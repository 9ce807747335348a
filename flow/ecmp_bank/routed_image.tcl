foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Supply straps and signal wires would cover the cells, so only the clock wires are drawn.
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {{Instances/Physical/Fill cell} false} $::env(LAYOUT_IMAGE)
