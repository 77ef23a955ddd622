# ==============================================================================
# picture.tcl : image of a placed or routed layout
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set layout   $::env(PICTURE_DEF)
set image    $::env(PICTURE_PNG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$memory.lef
}
read_def $layout

# Cells and macros, without the power straps that would hide them. With
# PICTURE_WIRES=1 the signal and clock wires of a routed layout are drawn too.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set hidden {}
foreach control {"Nets/Power" "Nets/Ground"} {
    lappend hidden -display_option [list $control false]
}
if {!$wires} {
    foreach control {"Nets/Signal" "Nets/Clock"} {
        lappend hidden -display_option [list $control false]
    }
}
save_image -resolution 0.25 {*}$hidden $image
