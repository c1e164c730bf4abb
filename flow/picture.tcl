read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(STAGE_INPUT)

# cells and macros, without the supply grid
save_image -resolution 2 \
    -display_option {Layers/met1 false} \
    -display_option {Layers/met4 false} \
    -display_option {Layers/met5 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(STAGE_OUTPUT)/placed.png
