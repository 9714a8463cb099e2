foreach lef [split $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# macros, cells and the clock trees; the M7 reservation, the grid and the signal
# wires would cover the rest
save_image -width 640 \
    -display_option {{Blockages/Routing} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(PICTURE)
