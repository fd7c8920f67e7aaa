source flow/partition/settings.tcl
read_db $::env(MOVE_SOURCE)
set block [ord::get_db_block]

# The first spare buffer that drives nothing goes ten sites east. Only its place changes, so
# that the frozen check has exactly one base-layer fault to find.
set moved ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_2"
            && [[$inst findITerm X] getNet] eq "NULL"} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    error "no free spare sg13g2_buf_2"
}
lassign [$moved getLocation] x y
set step [expr {round(10 * $site_width * [$block getDbUnitsPerMicron])}]
$moved setLocation [expr {$x + $step}] $y
puts "moved [$moved getName] from ($x, $y) to ([expr {$x + $step}], $y)"

file mkdir $build/final
write_def $build/final/$design.def
