source flow/settings.tcl
set stage $::env(PICTURE_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/$stage.def

# cells and signal wires, without the grid and the fill
save_image -width 800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $build_dir/$stage.png
