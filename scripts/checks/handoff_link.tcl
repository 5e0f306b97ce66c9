# Top netlist on the tile's views

foreach name {LINK_LEFS LINK_LIBS LINK_NETLIST LINK_TOP LINK_BLOCK LINK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "link: FAIL $name is not set"
        exit 1
    }
}

# Read the abstracts and timing views, then the netlist
foreach lef $::env(LINK_LEFS) {
    read_lef $lef
}
foreach library $::env(LINK_LIBS) {
    read_liberty $library
}
read_verilog $::env(LINK_NETLIST)
link_design $::env(LINK_TOP)

# Count the instances whose master has no timing view, and list the
# connected pins of the block instances
set report [open $::env(LINK_REPORT) w]
set block [ord::get_db_block]
set unresolved 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $masters $name]} {
        dict set masters $name [llength [get_lib_cells -quiet */$name]]
        if {[dict get $masters $name] == 0} {
            puts $report "cell $name has no Liberty"
        }
    }
    if {[dict get $masters $name] == 0} {
        incr unresolved
    }
}

set blocks 0
set block_pins 0
set pin_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LINK_BLOCK)} {
        continue
    }
    incr blocks
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        incr block_pins
        dict set pin_names [[$iterm getMTerm] getName] 1
    }
}
foreach name [lsort [dict keys $pin_names]] {
    puts $report "connected $name"
}

puts $report "instances [llength [$block getInsts]]"
puts $report "blocks $blocks"
puts $report "block_pins $block_pins"
puts $report "unresolved $unresolved"
close $report
puts "link: $blocks blocks, $unresolved instances without a timing view"
