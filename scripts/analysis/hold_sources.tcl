# Hold cells of a layout by the source of the data that they delay

# Follows each hold cell back through buffers, inverters and other hold
# cells to the cell or port that drives the data, and counts the hold cells
# by that source: an input port (by its name without the index), a tile's
# output, a register (by its module), or a logic cell. Together with
# hold_cells.tcl, which follows them forward to the registers and ports that
# they delay, it tells which paths needed them.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set counts {}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    set current $inst
    set source unknown
    for {set depth 0} {$depth < 40} {incr depth} {
        set input [$current findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] > 0} {
                regsub {\[[0-9]+\]$} [[lindex $ports 0] getName] {} name
                set source "port $name"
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
            regsub -all {\\?\[[0-9]+\\?\]} [$driving getName] {[]} name
            set source "register [lindex [split $name .] 0]"
        } else {
            set source "logic"
        }
        break
    }
    dict incr counts $source
}
puts "hold sources: $total hold cells"
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts "hold sources: $count $source"
}
