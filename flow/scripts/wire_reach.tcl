# Pins that a net's routed wire does not reach, for the rounds that route new nets on a routed database
# A pin counts as reached when a point of the net's wire (a path point or a via) lies inside the pin's
# bounding box. A net without a wire reaches none of its pins. Nets with fewer than two pins, and special
# nets, are left out. Returns a list of net/instance/pin names.
proc unreached_pins {nets} {
    set missing {}
    foreach net $nets {
        if {[$net isSpecial]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
        set wire [$net getWire]
        set points {}
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            # 12 is the decoder's END_DECODE; every other opcode leaves the current point in getPoint
            while {[set opcode [$decoder next]] != 12} {
                lappend points [$decoder getPoint]
            }
        }
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set reached 0
            foreach point $points {
                lassign $point x y
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                lappend missing [$net getName]/[[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $missing
}
