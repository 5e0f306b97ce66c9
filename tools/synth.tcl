# Synthesis with gatesyn

# Settings come from the SYNTH_ variables that tools.mk exports
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Read the slow corner libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Read the timing views of hardened levels, after the cells, which set the units
foreach lib [env_or SYNTH_MACRO_LIBS {}] {
    read_liberty $lib
}
set_dont_use [env_or SYNTH_DONT_USE {}]
set_thread_count [env_or SYNTH_THREADS 4]

# Read the sources; a hardened level stays an instance
foreach module [env_or SYNTH_BLACKBOX {}] {
    read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions $::env(SYNTH_RTL)

# Keep every register of the text under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, at the level's own synthesis period where it sets one; reports
# still time against the constraints
set period_option {}
if {[env_or SYNTH_PERIOD {}] ne ""} {
    set period_option [list -period $::env(SYNTH_PERIOD)]
}
synthesize -stages $out/stages {*}$period_option

# Write netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
