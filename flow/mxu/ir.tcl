# Static drop estimate of the top's grid

foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(MXU_FLOW)/parasitics.tcl
estimate_parasitics -placement

# The kit's LEF gives M8 and M9 no resistance; take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# Cells switch with a fifth of their inputs; each tile draws the power of its own estimate
set_power_activity -input -activity 0.2
foreach tile [get_cells -filter "ref_name == mxu_tile"] {
    set_pdnsim_inst_power -inst [get_full_name $tile] -power $::env(IR_TILE_POWER)
}

# Feed each net at its bumps' pads
set report [open $::env(IR_REPORT) w]
puts $report "# typical corner, tiles at $::env(IR_TILE_POWER) W each, fed at the bumps"
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(IR_BUMPS)/bumps_$net.txt -voltage_file $::env(IR_REPORT).$net.csv
    set worst 0.0
    set source [expr {$net eq "VDD" ? 0.7 : 0.0}]
    set csv [open $::env(IR_REPORT).$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $source)}]
        if {$drop > $worst} {
            set worst $drop
            set where [lindex [split $line ,] 0]
        }
    }
    close $csv
    puts $report [format "%s worst drop %.1f mV (%.2f%%) at %s" $net [expr {1000 * $worst}] [expr {100 * $worst / 0.7}] $where]
}
close $report
