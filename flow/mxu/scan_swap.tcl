# Scan flop swap of the top

# Rebuild each plain flop as the scan flop of the same size and threshold
# under its own name. Both drive only QN, so D, CLK and QN keep their nets,
# SE joins the test enable and SI waits for the chains. The tiles bring
# their own chains and stay as they are.
set block [ord::get_db_block]
set test_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size threshold]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_${threshold}]
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $test_enable
    incr swapped
}

# Every register outside the tiles must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
puts "scan swap: $swapped flops replaced by scan flops"
if {[llength $plain]} {
    error "scan swap: no scan twin for [join $plain {, }]"
}
