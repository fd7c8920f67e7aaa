source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/4_grid.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each flop of the top becomes its mux-D twin under the same name, so that registers still pair
# with the RTL. The twin has pins that the old cell lacks, so the instance is made anew. SCE goes
# to scan_en now, and SCD is stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master]} continue
    $inst rename "${name}.unscanned"
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master]] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan flops: $swapped"

write_db $build/5_scan.odb
