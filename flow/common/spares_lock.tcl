# Spare cell lock

# Keep the spares where detailed placement put them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
