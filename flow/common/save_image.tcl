foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# small enough for the documents
save_image -resolution 0.25 $::env(LAYOUT_IMAGE)
