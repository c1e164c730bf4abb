read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(STAGE_INPUT)

# small enough for a readme: about 3.5 um a pixel, signal layers without the supply grid
save_image -resolution 3.5 \
    -display_option {Layers/met5 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(STAGE_OUTPUT)/routed.png
