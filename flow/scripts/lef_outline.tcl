# Rectilinear outline for the abstract

# Rectangles that cover the die polygon, in database units
proc outline_rectangles {block} {
    set points [[$block getDieAreaPolygon] getPoints]
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend corners [list [$point getX] [$point getY]]
    }

    # Cut the polygon into horizontal slabs at every vertex height
    set heights [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
    set slabs {}
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings {}
        foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
            lassign $start x0 y0
            lassign $end x1 y1
            if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
                lappend crossings $x0
            }
        }
        foreach {left right} [lsort -integer -unique $crossings] {
            lappend slabs [list $left $bottom $right $top]
        }
    }

    # Join slabs of equal width that touch
    set joined {}
    foreach slab $slabs {
        lassign $slab left bottom right top
        set found -1
        for {set i 0} {$i < [llength $joined]} {incr i} {
            lassign [lindex $joined $i] other_left - other_right other_top
            if {$other_left == $left && $other_right == $right && $other_top == $bottom} {
                set found $i
            }
        }
        if {$found >= 0} {
            lset joined $found 3 $top
        } else {
            lappend joined $slab
        }
    }
    return $joined
}

proc outline_microns {value units} {
    set text [format %.4f [expr {double($value) / $units}]]
    return [string trimright [string trimright $text 0] .]
}

# Rewrite the abstract: obstructions clipped to the outline, the outline on the OVERLAP layer, and
# a header line. The OVERLAP shapes go last in OBS, since a reader whose technology has no OVERLAP
# layer then drops only them; placed first, OpenROAD dropped the whole OBS section.
proc lef_outline {path header} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set outline [outline_rectangles $block]
    if {![llength $outline]} {
        error "lef_outline: no outline found in the die polygon"
    }

    set input [open $path]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    set output [list "# $header"]
    set section ""
    set obstructions 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$section eq "" && $first eq "OBS"} {
            set section obs
            incr obstructions
        } elseif {$section eq "" && $first eq "PIN"} {
            set section pin
            set pin [lindex $words 1]
        } elseif {$section eq "pin" && $first eq "END" && [lindex $words 1] eq $pin} {
            set section ""
        } elseif {$section eq "obs" && $first eq "END"} {
            lappend output "    LAYER OVERLAP ;"
            foreach box $outline {
                lappend output "     RECT  [join [lmap value $box {outline_microns $value $units}]] ;"
            }
            set section ""
        } elseif {$first eq "POLYGON"} {
            error "lef_outline: polygons are not handled: $line"
        } elseif {$first eq "RECT" && $section ne ""} {
            set box [lmap value [lrange $words 1 4] {expr {round($value * $units)}}]
            lassign $box x0 y0 x1 y1

            # Keep pins as they are, but only inside the outline
            if {$section eq "pin"} {
                set inside 0
                foreach part $outline {
                    lassign $part left bottom right top
                    if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    error "lef_outline: pin $pin lies outside the outline: $line"
                }
                lappend output $line
                continue
            }

            # Clip each obstruction to the parts of the outline
            regexp {^(\s*)} $line -> indent
            foreach part $outline {
                lassign $part left bottom right top
                set clipped [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] \
                    [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
                lassign $clipped cx0 cy0 cx1 cy1
                if {$cx0 < $cx1 && $cy0 < $cy1} {
                    lappend output "${indent}RECT  [join [lmap value $clipped {outline_microns $value $units}]] ;"
                }
            }
            continue
        }
        lappend output $line
    }
    if {$obstructions != 1} {
        error "lef_outline: expected one OBS section, found $obstructions"
    }

    set stream [open $path w]
    puts $stream [join $output \n]
    close $stream
}
