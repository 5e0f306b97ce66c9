# Timing buffers of a layout by the source that drives them

# Takes each buffer or inverter that the placement and the repairs put in under their own
# names (rebuffer, max_length, load_slew, split, wire), follows it back
# through buffers and inverters to the register, tile output, input port or
# logic cell that drives it, and adds up the buffers and their power from a
# sign-off run's power table (power/instances.tsv) by that source: a
# register by its name without indices, a port by its name without the index.
foreach var {BUFFER_ODB BUFFER_POWER} {
    if {![info exists ::env($var)] || ![file exists $::env($var)]} {
        puts "buffer sources: $var is not set or names no file"
        exit 1
    }
}
read_db $::env(BUFFER_ODB)
set power {}
set file [open $::env(BUFFER_POWER)]
gets $file header
if {[lindex [split $header \t] 5] ne "total_w"} {
    puts "buffer sources: unexpected header in $::env(BUFFER_POWER)"
    exit 1
}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields 5]
}
close $file

set counts {}
set watts {}
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(rebuffer|max_length|load_slew|split|wire)} $name]
            || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    set current $inst
    set source unknown
    for {set depth 0} {$depth < 60} {incr depth} {
        set net [[$current findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] > 0} {
                regsub {\[[0-9]+\]$} [[lindex $ports 0] getName] {} port
                set source "port $port"
            }
            break
        }
        set driving [$driver getInst]
        set master [[$driving getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set current $driving
            continue
        }
        if {[$driving isBlock]} {
            set source "tile output"
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            regsub -all {\\?\[[0-9]+\\?\]} [$driving getName] {[]} register
            regsub {\$.*$} $register {} register
            set source "register $register"
        } else {
            set source logic
        }
        break
    }
    set key [string map {\\ {}} $name]
    if {[dict exists $power $key]} {
        set watt [dict get $power $key]
    } else {
        incr missing
        set watt 0
    }
    dict incr counts $source
    dict set watts $source [expr {[dict exists $watts $source] ? [dict get $watts $source] + $watt : $watt}]
}
if {$missing > 0} {
    puts "buffer sources: $missing buffers are missing from the power table"
    exit 1
}
set total 0.0
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    set total [expr {$total + [dict get $watts $source]}]
}
puts [format "buffer sources: %d buffers, %.3f mW" [tcl::mathop::+ {*}[dict values $counts]] [expr {$total * 1e3}]]
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "buffer sources: %6d %7.3f mW %s" $count [expr {[dict get $watts $source] * 1e3}] $source]
}
