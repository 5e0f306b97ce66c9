# Metal-only ECO on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_base.odb 6_0_eco_base.sdc
set block [ord::get_db_block]

proc refuse {number text reason} {
    puts "metal eco: line $number refused, $reason: $text"
    exit 1
}

# Find an object by its name as written, or with its brackets escaped as
# the database keeps them
proc find_named {kind name} {
    set object [[ord::get_db_block] find$kind $name]
    if {$object eq "NULL"} {
        set object [[ord::get_db_block] find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

# Spare cells: cluster NN, type and index, or the cluster's spare TIEHI.
# The cluster's TIELO and its net are not spares.
set spare_pattern {^spare_c([0-9]+)_(?:[a-z0-9]+_[0-9]+|tiehi)$}

# Read the ECO file. Each line is one action; '#' starts a comment.
#   net NAME                        name a new net
#   use SPARE PIN=NET [PIN=NET ...] connect pins of a spare cell
#   move CELL PIN FROM TO           move an input pin of a placed cell
set eco_file $::env(ECO_FILE)
puts "metal eco: reading [file tail $eco_file]"
set stream [open $eco_file]
set actions {}
set number 0
while {[gets $stream line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words]} {
        lappend actions [list $number [string trim $line] $words]
    }
}
close $stream
if {![llength $actions]} {
    puts "metal eco: $eco_file holds no action"
    exit 1
}

# Check every line before the first change
set new_nets {}
set driven {}
set loaded {}
set used {}
set moved {}
set edits {}
foreach action $actions {
    lassign $action number text words
    set verb [lindex $words 0]
    switch -- $verb {
        net {
            if {[llength $words] != 2} {
                refuse $number $text "a net line names one net"
            }
            set name [lindex $words 1]
            if {[find_named Net $name] ne "NULL" || [dict exists $new_nets $name]} {
                refuse $number $text "net $name exists already"
            }
            dict set new_nets $name $number
            lappend edits [list net $name]
        }
        use {
            if {[llength $words] < 3} {
                refuse $number $text "a use line names a spare and at least one PIN=NET"
            }
            set name [lindex $words 1]
            if {![regexp $spare_pattern $name -> cluster]} {
                refuse $number $text "$name is not a spare cell"
            }
            set inst [find_named Inst $name]
            if {$inst eq "NULL"} {
                refuse $number $text "no cell $name"
            }
            if {[dict exists $used $name]} {
                refuse $number $text "$name is used on an earlier line"
            }
            dict set used $name $number

            # Take only a spare that is still unused: its inputs on the
            # cluster's tie net and its outputs open
            set tie spare_c${cluster}_lo
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    refuse $number $text "$name drives [$net getName] already"
                }
            }
            set pins {}
            foreach pair [lrange $words 2 end] {
                if {![regexp {^([^=]+)=(.+)$} $pair -> pin net_name]} {
                    refuse $number $text "$pair is not PIN=NET"
                }
                if {[dict exists $pins $pin]} {
                    refuse $number $text "pin $pin is named twice"
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL}} {
                    refuse $number $text "$name has no signal pin $pin"
                }
                set old [$iterm getNet]
                if {[$iterm isInputSignal] && ($old eq "NULL" || [$old getName] ne $tie)} {
                    refuse $number $text "input $pin of $name is not on $tie"
                }
                if {[$iterm isOutputSignal]} {
                    if {![dict exists $new_nets $net_name]} {
                        refuse $number $text "output $pin of $name must drive a new net"
                    }
                    if {[dict exists $driven $net_name]} {
                        refuse $number $text "net $net_name has a driver already"
                    }
                    dict set driven $net_name $number
                } elseif {![dict exists $new_nets $net_name]} {
                    set net [find_named Net $net_name]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                        refuse $number $text "no signal net $net_name"
                    }
                } else {
                    dict set loaded $net_name $number
                }
                dict set pins $pin $net_name
            }
            lappend edits [list use $name $pins]
        }
        move {
            if {[llength $words] != 5} {
                refuse $number $text "a move line is: move CELL PIN FROM TO"
            }
            lassign $words - name pin from to
            if {[regexp $spare_pattern $name]} {
                refuse $number $text "pins of a spare are given by a use line"
            }
            set inst [find_named Inst $name]
            if {$inst eq "NULL"} {
                refuse $number $text "no cell $name"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
                refuse $number $text "$name has no input pin $pin"
            }
            if {[dict exists $moved $name/$pin]} {
                refuse $number $text "$name/$pin is moved on an earlier line"
            }
            dict set moved $name/$pin $number
            set old [$iterm getNet]
            if {$old eq "NULL" || ([$old getName] ne $from && [$old getName] ne [string map {[ \\[ ] \\]} $from])} {
                refuse $number $text "$name/$pin is not on $from"
            }
            if {[dict exists $new_nets $to]} {
                dict set loaded $to $number
            } else {
                set net [find_named Net $to]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $old} {
                    refuse $number $text "no other signal net $to"
                }
            }
            lappend edits [list move $name $pin $to]
        }
        default {
            refuse $number $text "unknown action $verb (net, use or move)"
        }
    }
}

# Every new net needs a spare to drive it and a pin to load it
dict for {name number} $new_nets {
    if {![dict exists $driven $name]} {
        refuse $number "net $name" "no spare output drives $name"
    }
    if {![dict exists $loaded $name]} {
        refuse $number "net $name" "no pin loads $name"
    }
}
puts "metal eco: [llength $actions] lines accepted, [dict size $used] spares,\
    [dict size $moved] moved pins, [dict size $new_nets] new nets"

# Route with the level's own layers and adjustments
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Connect the pins. Spares and their tie nets are dont_touch, which bars
# any change of connection, so each is released for its edit alone.
proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list $inst $net]
    if {$old ne "NULL"} {
        lappend held $old
    }
    set released {}
    foreach object $held {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend released $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $released {
        $object setDoNotTouch 1
    }
    return $old
}

set touched {}
foreach edit $edits {
    switch -- [lindex $edit 0] {
        net {
            set name [lindex $edit 1]
            odb::dbNet_create $block $name
            puts "metal eco: new net $name"
        }
        use {
            lassign $edit - name pins
            set inst [find_named Inst $name]
            dict for {pin net_name} $pins {
                set net [find_named Net $net_name]
                set old [connect_pin [$inst findITerm $pin] $net]
                puts "metal eco: $name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
                foreach changed [list $old $net] {
                    if {$changed ne "NULL"} {
                        dict set touched [$changed getName] $changed
                    }
                }
            }
        }
        move {
            lassign $edit - name pin to
            set net [find_named Net $to]
            set old [connect_pin [[find_named Inst $name] findITerm $pin] $net]
            puts "metal eco: $name/$pin from [$old getName] to [$net getName]"
            dict set touched [$old getName] $old
            dict set touched [$net getName] $net
        }
    }
}

# FAULT SETTING, only to show that the frozen check fails: give the first
# spare used the other threshold flavour of its cell, which keeps the
# outline and pins, so the layout still routes
if {[info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) ne ""} {
    if {$::env(ECO_FAULT) ne "resize_spare"} {
        puts "metal eco: unknown fault setting $::env(ECO_FAULT)"
        exit 1
    }
    set inst [find_named Inst [lindex [dict keys $used] 0]]
    set master [[$inst getMaster] getName]
    set other [expr {[string match *_R $master] ? [regsub {_R$} $master _L] : [regsub {_L$} $master _R]}]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $other]
    $inst setDoNotTouch 1
    puts "metal eco: FAULT SETTING resize_spare, [$inst getName] from $master to $other"
}

# Take the wires off every net whose pins changed
proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
destroy_wires [dict values $touched]
set names [lsort [dict keys $touched]]
puts "metal eco: [llength $names] nets to route: [join $names {, }]"
set stream [open $::env(ECO_NETS) w]
puts $stream [join $names "\n"]
close $stream
global_route -end_incremental

# Route the changed nets in detail, with the router's own options for a
# change that adds no cell. A route on a finished block can stop at a pin
# of a net that was not touched: take the wires off the nets that the
# message names too, and route again.
set eco_markers $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt
for {set round 1} {1} {incr round} {
    if {![catch {source $::env(ROUTER_HOOKS)/eco_detailed_route.tcl} message]} {
        break
    }
    set stuck {}
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
        set net [find_named Net $word]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set stuck [$net getName] $net
        }
    }
    if {$round == 3 || ![dict size $stuck]} {
        puts "metal eco: detailed route failed: $message"
        exit 1
    }
    puts "metal eco: detailed route stopped, routing [join [dict keys $stuck] {, }] anew as well"
    global_route -start_incremental
    destroy_wires [dict values $stuck]
    global_route -end_incremental
}

# Count what the router left
set violations 0
set report [open $eco_markers]
while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type} $line]} {
        incr violations
    }
}
close $report
if {$violations == 0 && [file size $eco_markers] > 0} {
    puts "metal eco: unread marker file $eco_markers"
    exit 1
}
puts "metal eco: $violations routing violations left"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_eco_antennas.log]
puts "metal eco: $antennas antenna violations"

# Write the database that the final report step reads
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$violations > 0 || $antennas > 0} {
    exit 1
}
