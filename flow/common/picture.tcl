# Layout picture of a DEF, drawn offscreen

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins, without the rails and straps that would hide them
set options {}
set hidden {Nets/Power Nets/Ground}
if {[info exists ::env(UPPER_WIRES_ONLY)]} {
    lappend hidden Layers/M1 Layers/M2 Layers/M3 Layers/M4 {Instances/Physical/Fill cell}
}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE_FILE)
