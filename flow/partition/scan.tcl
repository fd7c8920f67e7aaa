source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/5_grid.odb
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each flop becomes its mux-D twin under the same name, so that registers still pair with the
# RTL. The scan pins have no twin on the old cell, so the instance is made anew rather than
# swapped in place. SCE goes to scan_en now; SCD is stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_flops $master]]
    $inst rename "${name}.unscanned"
    set scan [odb::dbInst_create $block $twin $name]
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

write_db $build/6_scan.odb
