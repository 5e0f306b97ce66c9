# Hold cells of a layout by the registers and ports they serve

# Follow each hold cell through logic to the register pins and ports that it
# delays, and count the cells for each module and pin
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set counts {}

proc module_of {name} {
    regsub -all {\[[0-9]+\]} $name {[]} name
    if {[string match *u_tile* $name]} {
        return tile
    }
    return [lindex [split $name .] 0]
}

proc sequential {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master] || [$inst isBlock]}
}

foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set frontier [list $inst]
    set seen {}
    set ends {}
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach cell $frontier {
            if {[dict exists $seen [$cell getName]]} {
                continue
            }
            dict set seen [$cell getName] 1
            set output [$cell findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach port [$net getBTerms] {
                lappend ends "port [regsub -all {\[[0-9]+\]} [$port getName] {[]}]"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[sequential $load]} {
                    lappend ends "[module_of [$load getName]] [[$iterm getMTerm] getName]"
                } else {
                    lappend next $load
                }
            }
        }
        set frontier $next
    }
    foreach end [lsort -unique $ends] {
        dict incr counts $end
    }
}
set total 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr total
    }
}
puts "hold cells: $total"
foreach {end count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts "hold cells: $count $end"
}
