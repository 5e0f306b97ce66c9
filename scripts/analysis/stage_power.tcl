# Power of the top's own cells at a layout stage, by a sign-off run's activity

# Reads a stage's database with the typical corner's libraries and the
# tile's typical view, estimates the wires from the placement, and takes the
# switching activity that a sign-off power run simulated (its
# activity/activity.tcl, one density and duty a pin of that run's netlist).
# A net keeps the activity of its driver's pin where that pin has the same
# name in the sign-off netlist; else it takes the activity of the net that
# drives it through buffers and inverters (inverted duty behind an
# inverter), and a clock gate's output runs at half the clock's rate. It
# prints the power of the top's own cells, the tiles left out, by kind of
# cell. On the routed top of release 1.1 it gave 23.04 mW at global route
# against sign-off's 23.16 mW. Nets that it cannot trace to a pin of the
# sign-off run, such as those of another synthesis, keep the timer's default
# activity, and it says how many. It fails on a missing file or setting.
foreach var {STAGE_ODB STAGE_LIBS STAGE_PORTS_SDC STAGE_ACTIVITY} {
    if {![info exists ::env($var)]} {
        puts "stage power: $var is not set"
        exit 1
    }
}
foreach file [concat $::env(STAGE_LIBS) $::env(STAGE_ODB) $::env(STAGE_PORTS_SDC) $::env(STAGE_ACTIVITY)] {
    if {![file exists $file]} {
        puts "stage power: no file $file"
        exit 1
    }
}
foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(STAGE_PORTS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The sign-off run's activity, by pin and port name
namespace eval ::so {}
set file [open $::env(STAGE_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        set ::activity([string map {\\ {}} $name]) [list $density $duty]
    }
}
close $file
if {[array size ::activity] == 0} {
    puts "stage power: no activity in $::env(STAGE_ACTIVITY)"
    exit 1
}

proc net_activity {net depth} {
    if {$net eq "NULL" || $depth > 60} {
        return ""
    }
    set key [$net getName]
    if {[info exists ::net_activity($key)]} {
        return $::net_activity($key)
    }
    set found ""
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        foreach port [$net getBTerms] {
            set name [string map {\\ {}} [$port getName]]
            if {[info exists ::activity($name)]} {
                set found $::activity($name)
            }
        }
    } else {
        set inst [$driver getInst]
        set name [string map {\\ {} / .} "[$inst getName].[[$driver getMTerm] getName]"]
        set master [[$inst getMaster] getName]
        if {[info exists ::activity($name)]} {
            set found $::activity($name)
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set found [net_activity [[$inst findITerm A] getNet] [expr {$depth + 1}]]
            if {$found ne "" && [regexp {^(INV|CKINV)} $master]} {
                set found [list [lindex $found 0] [expr {1.0 - [lindex $found 1]}]]
            }
        } elseif {[regexp {^ICG} $master]} {
            set clock $::activity(clk)
            set found [list [expr {[lindex $clock 0] / 2}] 0.5]
        }
    }
    set ::net_activity($key) $found
    return $found
}

set missing 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set found [net_activity $net 0]
    if {$found eq ""} {
        if {[llength [$net getITerms]] > 0} {
            incr missing
        }
        continue
    }
    lassign $found density duty
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        }
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::activity($name)] && [get_property $port direction] eq "input"} {
        lassign $::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
puts "stage power: $missing nets without a name in the sign-off run keep the timer's default activity"

set total 0.0
set kinds {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {$cell eq "mxu_tile"} {
        continue
    }
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set total [expr {$total + $power}]
    set name [get_full_name $inst]
    if {[regexp {^(SDF|DFF)} $cell]} {
        set kind registers
    } elseif {[regexp {^(clkbuf|clock_|clkload)} $name] || [regexp {^ICG} $cell]} {
        set kind "clock tree and gates"
    } elseif {[regexp {^hold} $name]} {
        set kind "hold cells"
    } elseif {[regexp {^(rebuffer|max_length|load_slew|split|wire)} $name]} {
        set kind "repair buffers"
    } else {
        set kind "logic and port buffers"
    }
    dict set kinds $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] + $power : $power}]
}
puts [format "stage power: top own cells %.3f mW" $total]
foreach kind [lsort [dict keys $kinds]] {
    puts [format "stage power:   %-24s %.3f mW" $kind [dict get $kinds $kind]]
}
