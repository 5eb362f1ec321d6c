source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/place.def

# Macros, cells, pins and the M8/M9 grid; the rails are left out so that the cells show.
set hidden {}
foreach layer {M1 M2 M3 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden -display_option {Misc/Instances/Names false} $build_dir/place.png
