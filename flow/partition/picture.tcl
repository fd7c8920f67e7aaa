source flow/partition/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only; wires and straps would hide the placement.
save_image -width 800 -display_option {Layers/* false} -display_option {Nets/* false} $::env(PICTURE)
