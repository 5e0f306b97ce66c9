# Lane of each tile

# A tile's first chain comes straight from port scan_in[4 + 2 * lane], which
# names its lane whatever the instance is called.
proc tile_lanes {block_name} {
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $block_name} {
            continue
        }
        set net [[$inst findITerm "scan_in\[0\]"] getNet]
        set lane ""
        if {$net ne "NULL"} {
            foreach port [$net getBTerms] {
                if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
                    set lane [expr {($index - 4) / 2}]
                }
            }
        }
        if {$lane eq ""} {
            error "lanes: [$inst getName] has no scan_in port on its first chain"
        }
        dict set lanes [$inst getName] $lane
    }
    return $lanes
}
