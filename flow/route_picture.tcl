source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/final.def

# Signal routing up to M7 over the cells, without the supply grid above it
set hidden {}
foreach layer {M8 M9 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden -display_option {Misc/Instances/Names false} $build_dir/route.png
