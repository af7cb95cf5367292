# ---------------------------------------------------------------
# pin_list.tcl  Signal pins by edge and position
# ---------------------------------------------------------------
# One line per signal pin, by edge, in increasing position along the edge:
# bottom to top on west and east, west to east on north and south. The
# supply pins are the TopMetal1 straps over the whole block.
proc pin_lines {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set xlo [$box xMin]
                set ylo [$box yMin]
                set xhi [$box xMax]
                set yhi [$box yMax]
                if {$xlo == [$die xMin]} {
                    set edge west
                } elseif {$xhi == [$die xMax]} {
                    set edge east
                } elseif {$yhi == [$die yMax]} {
                    set edge north
                } elseif {$ylo == [$die yMin]} {
                    set edge south
                } else {
                    continue
                }
                if {$edge in {west east}} {
                    set position [expr {($ylo + $yhi) / 2.0 / $unit}]
                    set width [expr {($yhi - $ylo) / $unit}]
                } else {
                    set position [expr {($xlo + $xhi) / 2.0 / $unit}]
                    set width [expr {($xhi - $xlo) / $unit}]
                }
                lappend pins [list [lsearch {west east north south} $edge] $position [$bterm getName] $edge \
                    [[$box getTechLayer] getName] $width]
            }
        }
    }
    set lines {}
    foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
        lassign $pin rank position name edge layer width
        lappend lines [format "%-24s %-6s %10.3f %-10s %6.3f" $name $edge $position $layer $width]
    }
    return $lines
}
