# Run by openroad, which reads the DEF of the placed or routed top.
source flow/top/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply nets are left out, so that the cells and wires in the spine show. The renderer skips
# cells under a pixel, so the picture is drawn large and scaled down afterwards.
set hidden {Nets/Power Nets/Ground}
if {$::env(PICTURE_WIRES) eq "0"} {
    lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach name $hidden {
    lappend options -display_option [list $name false]
}
save_image -width 2400 {*}$options $::env(PICTURE_PNG)
