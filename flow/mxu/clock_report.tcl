# Clock arrival by tap

# Name the tap above a clock pin, walking up through the tree's buffers and
# the clock gates
proc driving_tap {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
        if {[regexp {^clock_(?:tap|tiles)_(.*)_clk[0-9]*$} [$net getName] -> tap]} {
            return $tap
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set term [$inst findITerm $input]
        if {$term eq "NULL"} {
            break
        }
        set net [$term getNet]
    }
    return other
}

# Late arrival of the rising clock edge at a pin: the worst over the
# corners, or at one corner
proc late_arrival {pin corner} {
    if {$corner eq ""} {
        return [get_property $pin arrival_max_rise]
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return INF
    }
    return $late
}

# Collect the latest arrival at every register clock pin and tile clk pin,
# keyed by tap and kind, at the worst corner or at the one given
proc clock_arrivals {{corner ""}} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set iterm [$inst findITerm clk]
            set kind tile
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set iterm [$inst findITerm CLK]
            set kind register
        } else {
            continue
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set time [late_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $corner]
        if {$time eq "INF" || abs($time) > 1e20} {
            continue
        }
        dict lappend arrivals "[driving_tap $iterm] $kind" $time
    }
    return $arrivals
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Print the arrivals by tap. A tile's own registers see its pin arrival plus
# the insertion delay of its timing view.
proc clock_report {{corner ""}} {
    set arrivals [clock_arrivals $corner]
    puts "clock report: tap, sinks, latest arrival min / mean / max in ps [expr {$corner eq "" ? "" : "at $corner"}]"
    foreach key [lsort [dict keys $arrivals]] {
        set times [dict get $arrivals $key]
        puts [format "  %-22s %5d %7.1f %7.1f %7.1f" $key [llength $times] \
            [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    }
}
