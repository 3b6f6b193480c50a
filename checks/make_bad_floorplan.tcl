# Deliberately wrong floorplan for the floorplan check

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Find the RAMs by master, and free them to move
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        dict set rams [$inst getName] $inst
    }
}
set names [lsort -dictionary [dict keys $rams]]
puts "breaking the floorplan of [llength $names] RAMs"

# Turn the first RAM east, so its met4 bars run parallel to the met5 straps
set turned [dict get $rams [lindex $names 0]]
$turned setOrient R90
puts "turned [$turned getName] to R90"

# Push the second RAM 60 um towards the first, narrowing their channel
set pushed [dict get $rams [lindex $names 1]]
lassign [$pushed getLocation] x y
$pushed setLocation [expr {$x - 60 * $dbu}] $y
puts "moved [$pushed getName] 60 um west"

# Drop the last RAM into the notch
set dropped [dict get $rams [lindex $names end]]
$dropped setLocation [expr {[$die xMax] - 800 * $dbu}] [expr {[$die yMax] - 600 * $dbu}]
puts "moved [$dropped getName] into the notch"

# Fix the RAMs again, so that only the faults above show
dict for {name inst} $rams { $inst setPlacementStatus FIRM }

# Move a sample port to the south edge
place_pin -pin_name smp_valid -layer met2 -location {600.23 1.0} -pin_size {0.28 2.0}
puts "moved smp_valid to the south edge"

write_db $::env(BAD_DB)
