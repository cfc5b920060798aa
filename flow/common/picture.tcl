# Picture of a placed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the cells, without the supply straps and the reserved bands over them.
# Cells narrower than a pixel are not drawn, hence the fine resolution.
save_image -resolution 0.22 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} $::env(IMAGE)
