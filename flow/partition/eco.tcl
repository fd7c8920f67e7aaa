source flow/partition/settings.tcl
source flow/partition/libraries.tcl
read_db $build/10_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script

# ECOS
# Each change to the frozen design is a script in eco/partition, applied in name order to the
# routed database, so that the routed design itself is rebuilt unchanged.
foreach script [lsort [glob -nocomplain eco/partition/*.tcl]] {
    puts "ECO $script"
    source $script
}

write_db $build/11_eco.odb
