# Scan flop swap

# Replace every plain flop by the scan flop of the same size and threshold.
# Both store the complement and drive only QN, so D, CLK and QN keep their
# nets; SE joins the test enable and SI stays open until the chains are stitched.
set block [ord::get_db_block]
set test_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size threshold]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_${threshold}]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan flop for $master"
    }

    # Note the nets, then rebuild the instance under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $test_enable
    incr swapped
}

# Report what is left unscanned
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
puts "scan swap: $swapped flops replaced by scan flops, $plain sequential cells left"
if {$plain} {
    error "scan swap: unscanned flops remain"
}
