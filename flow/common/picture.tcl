# Picture of a placed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the die at about 900 pixels on its long side, 950 with the margins
set block [ord::get_db_block]
set die [$block getDieArea]
set long_side [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set resolution [expr {$long_side / 900.0}]

# Draw the cells, without the supply straps, the reserved bands and the
# pins and obstructions inside blocks. The detailed view is needed for the
# cells of a pixel or two, which the default view leaves out.
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Misc/Instances/Blockages} false} -display_option {{Misc/Detailed view} true} $::env(IMAGE)
puts [format "picture: %s at %.3f um a pixel" $::env(IMAGE) $resolution]
