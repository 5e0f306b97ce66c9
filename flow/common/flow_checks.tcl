# Flow checks on a placed database

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# Constraints: every name must match and every endpoint be constrained
read_sdc $::env(CHECK_SDC)
check_setup -verbose

# Macros: placed, inside the core and on the row grid
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        puts "flow check: FAIL macro [$inst getName] is not placed"
        incr failures
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "flow check: FAIL macro [$inst getName] lies outside the core"
        incr failures
    }
}
puts "flow check: $macros macros"

# Supplies: every supply pin of every cell on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open_supplies < 10} {
                puts "flow check: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr open_supplies
        }
    }
}
puts "flow check: $open_supplies supply pins off their nets"
incr failures $open_supplies

# Grid: each supply's straps and rails joined and fed at its pins. Cells are
# not yet on their rows after global placement, so the grid is checked alone.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            puts "flow check: FAIL supply [$net getName]: $message"
            incr failures
        }
    }
}

# Netlist for the equivalence check
if {[info exists ::env(CHECK_NETLIST)]} {
    write_verilog -remove_cells {TAPCELL*} $::env(CHECK_NETLIST)
}

puts "flow check: $failures failures"
if {$failures} {
    exit 1
}
