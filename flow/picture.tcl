# ==================================================================
# picture.tcl
# Layout picture from a stage's DEF
# ==================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE 3_place]

read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
    read_lef $path
}
read_def $results_dir/$stage.def

# Supply straps hide the cells, so only the rails stay in view
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $results_dir/$stage.png
