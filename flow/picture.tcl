# ==================================================================
# picture.tcl
# Layout picture from a stage's DEF
# ==================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE 3_place]
set width [setting_from_env PICTURE_WIDTH 1600]
set picture [setting_from_env PICTURE_FILE $results_dir/$stage.png]

read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
    read_lef $path
}
read_def $results_dir/$stage.def

# Supply straps hide the cells, so only the rails stay in view
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture
