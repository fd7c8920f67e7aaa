source flow/partition/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A placement shows cells and macros only, a route its signal wires as well; straps would hide
# both.
if {[info exists ::env(PICTURE_WIRES)]} {
    save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} $::env(PICTURE)
} else {
    save_image -width 800 -display_option {Layers/* false} -display_option {Nets/* false} $::env(PICTURE)
}
