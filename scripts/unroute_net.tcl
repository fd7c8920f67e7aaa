# Removes one net's wire from a routed database and counts the unrouted nets, as the finish stage
# does: the stage check's bad input.
source flow/summary.tcl
read_db $::env(UNROUTE_DB)
set net [[ord::get_db_block] findNet $::env(UNROUTE_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $::env(UNROUTE_NET)"
}
odb::dbWire_destroy [$net getWire]
write_unrouted $::env(UNROUTE_REPORT)
