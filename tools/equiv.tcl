package require json

set top $::env(EQUIV_TOP)
set build $::env(EQUIV_BUILD)
set threads $::env(EQUIV_THREADS)
set budget $::env(EQUIV_BUDGET)
set clocks $::env(EQUIV_CLOCKS)
set constants $::env(EQUIV_CONSTANTS)
set scan_outputs $::env(EQUIV_SCAN_OUTPUTS)
set boxes $::env(EQUIV_BOXES)
set started [clock seconds]

proc fail {message} {
    puts stderr "equivalence $::top: $message"
    exit 1
}

proc run {log args} {
    if {[catch {exec {*}$args >& $log}]} {
        fail "[lindex $args 0] failed, see $log"
    }
}

# WORKING FOLDER
# The checker refuses a path through a symbolic link and inputs inside its working folder, so the
# folder is the resolved path and the inputs lie one level below it.
set work [exec realpath -m $::env(EQUIV_WORK)]
set inputs $work/inputs
set logs $work/logs
file delete -force $inputs $logs
foreach name {job.yaml run.log eqcheck.log report.json summary.txt points.txt} {
    file delete -force $work/$name
}
file mkdir $inputs $logs

# SOURCE NETLIST
# The newest checkpoint from placement on, or the finished netlist, is what the flow last made.
# A tie in the same second goes to the later stage.
set placed [lindex [split $::env(EQUIV_PLACED) _] 0]
if {![string is integer -strict $placed]} {
    fail "no placed stage in the flow"
}
set candidates {}
foreach checkpoint [glob -nocomplain -directory $build {[0-9]*_*.odb}] {
    set stage [lindex [split [file tail $checkpoint] _] 0]
    if {[string is integer -strict $stage] && $stage >= $placed} {
        lappend candidates [list [file mtime $checkpoint] $stage $checkpoint]
    }
}
set final [file join $build final $top.v]
if {[file exists $final]} {
    lappend candidates [list [file mtime $final] 1000 $final]
}
if {$::env(EQUIV_SOURCE) ne ""} {
    set source $::env(EQUIV_SOURCE)
} elseif {[llength $candidates]} {
    set newest [lsort -integer -index 0 [lsort -integer -index 1 $candidates]]
    set source [lindex $newest end 2]
} else {
    fail "no netlist from placement on in $build"
}
if {![file exists $source]} {
    fail "no netlist $source"
}
set source_time [clock format [file mtime $source] -format {%Y-%m-%d %H:%M:%S}]

# The flows go on writing their build folders, so the check reads its own copy.
set netlist $inputs/$top.v
if {[file extension $source] eq ".odb"} {
    set checkpoint $inputs/[file tail $source]
    file copy $source $checkpoint
    set ::env(EQUIV_CHECKPOINT) $checkpoint
    set ::env(EQUIV_NETLIST) $netlist
    run $logs/netlist.log $::env(EQUIV_LAYOUT) -no_init -no_splash -exit -threads $threads \
        tools/equiv_netlist.tcl
} else {
    file copy $source $netlist
}

# SCAN OUTPUTS
# The RTL ties the scan outputs low and the layout stitches them, so they leave the port list of a
# copy of the netlist and stay there as internal wires.
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> list]} {
    fail "no module $top in $netlist"
}
lassign $list first last
set ports {}
foreach port [split [string range $text $first $last] ,] {
    if {[string trim $port] ni $scan_outputs} {
        lappend ports $port
    }
}
set text [string replace $text $first $last [join $ports ,]]
foreach port $scan_outputs {
    set pattern "\n(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port;"
    if {[regsub $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
        fail "no single output $port in $netlist"
    }
}
set checked $inputs/${top}_without_scan.v
set file [open $checked w]
puts -nonewline $file $text
close $file

# LIBRARIES
# The slow-corner views of the level's own flow, less the views of boxed units.
set settings [interp create]
$settings eval [list source $::env(EQUIV_SETTINGS)]
set libraries {}
foreach library [$settings eval {set libs(slow)}] {
    set boxed 0
    foreach box $boxes {
        if {[string match "${box}_*" [file tail $library]]} {
            set boxed 1
        }
    }
    if {!$boxed} {
        lappend libraries $library
    }
}
interp delete $settings

# REFERENCE
set command [list $::env(EQUIV_SYNTH) ref --top $top --threads $threads \
    -o $inputs/ref.v --findings $inputs/ref.findings]
foreach library $libraries {
    lappend command --lib $library
}
foreach box $boxes {
    lappend command --blackbox $box
}
foreach port $scan_outputs {
    lappend command --remove-port $port
}
run $logs/reference.log {*}$command {*}$::env(EQUIV_FILES)

# HINTS
# Synthesis read a boxed unit as a library cell, so its stages name the unit without defining it
# and the checker would leave them out. Each copy gets the boxes' ports appended.
if {![file isdirectory $build/stages]} {
    fail "no stages folder in $build, which synthesis writes"
}
file copy $build/stages $inputs/stages
if {[llength $boxes]} {
    foreach stage [glob -nocomplain -directory $inputs/stages *.v] {
        exec cat $inputs/ref.v.boxes >> $stage
    }
    foreach stage [glob -nocomplain -directory $inputs/stages *.v.gz] {
        exec gzip -c $inputs/ref.v.boxes >> $stage
    }
}

# JOB
proc quoted {items} {
    set words {}
    foreach item $items {
        lappend words '$item'
    }
    return "\[[join $words {, }]\]"
}
set held {}
foreach name $constants {
    lappend held "$name: 0"
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['inputs/ref.v', 'inputs/ref.v.boxes']}
puts $job "  - \['inputs/[file tail $checked]', 'inputs/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# The control rule is off with several clocks, so glitches and crossings go unchecked here and
# are left to the crossing check of sign-off.
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "constants: {[join $held {, }]}"
puts $job {hints: ['inputs/stages']}
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# CHECK
cd $work
set checking [clock seconds]
set code 0
if {[catch {exec $::env(EQUIV_CHECK) --config job.yaml >& run.log} result options]} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] eq "CHILDSTATUS"} {
        set code [lindex $status 2]
    } else {
        set code 5
    }
}
set ended [clock seconds]

# SUMMARY
set verdict "no report"
set report {}
if {[file exists report.json]} {
    set file [open report.json]
    set report [json::json2dict [read $file]]
    close $file
    set verdict [dict get $report verdict]
}
set file [open run.log]
set lines [split [read $file] \n]
close $file

set summary [open summary.txt w]
puts $summary "level: $top"
puts $summary "netlist: $source ($source_time)"
puts $summary "exit: $code, $verdict"
puts $summary "time: [expr {$ended - $started}] s in all, [expr {$ended - $checking}] s in the check"
foreach line [split [string trim [exec cat $inputs/ref.findings]] \n] {
    regexp {^\S*} $line kind
    if {$kind ni {wire memory module file box}} {
        puts $summary "reference finding: $line"
    }
}
foreach line $lines {
    if {[regexp {\[eqcheck\]|ladder} $line]} {
        puts $summary $line
    }
}
if {[dict size $report]} {
    if {[dict get $report why] ne ""} {
        puts $summary "why: [dict get $report why]"
    }
    puts $summary "hints: [dict get $report hints]"
    foreach design [dict get $report designs] {
        set points [dict get $design compare_points]
        puts $summary "[dict get $design role]: [dict get $points collected] compare points,\
            [dict get $points open] open, [dict get $points broken] broken,\
            [dict get $points one_sided] one-sided"
    }
    puts $summary "stores: [dict get $report counted stores]"
}
close $summary

# Every point that was not proved, whatever the reason.
set points [open points.txt w]
if {[dict size $report]} {
    foreach difference [dict get $report comparison differences] {
        puts $points "differs: [dict get $difference golden] (golden)\
            [dict get $difference candidate] (netlist), frame [dict get $difference frames]"
    }
    foreach reason [dict get $report reasons] {
        puts $points "unchecked: [dict get $reason code] [dict get $reason detail]\
            [join [dict get $reason objects] { }]"
    }
}
foreach line $lines {
    if {[regexp {diagnosis: (.*)} $line -> diagnosis]} {
        puts $points $diagnosis
    }
}
if {[tell $points] == 0} {
    puts $points "none"
}
close $points

puts [exec cat summary.txt]
if {$code != 0 || $verdict ne "EQUIVALENT"} {
    fail "not proved, see $work/summary.txt and $work/points.txt"
}
