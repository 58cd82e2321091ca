# FREE SITES FOR SPARES
# A spare goes to the free site nearest its cluster's site where every pin
# that its tie reaches has a way up to M2 and its own M2 meets no other
# metal. Every other net keeps its wires, so the router cannot make room.

set via_reach 32      ;# via enclosure half width plus spacing on M2 (nm)
set stub_reach 72     ;# free M2 on both sides of the via, two M3 pitches (nm)
set via_margin 11     ;# M1 enclosure of the via beyond its centre (nm)
set end_reach 40      ;# room beyond an M2 end of a cell, for the end-of-line keep-out (nm)
set side_reach 25     ;# room beside an M2 end of a cell, for end-of-line and corner rules (nm)

proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {[llength $merged] > 0 && $from <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
        } else {
            lappend merged [list $from $to]
        }
    }
    return $merged
}

# True if no span of a sorted, disjoint list meets from..to.
proc clear_of {spans from to} {
    set index [lsearch -bisect -integer -index 0 $spans $to]
    return [expr {$index < 0 || [lindex $spans $index 1] <= $from}]
}

# ROWS
# Each row by its lower edge: x range, orientation and occupied spans.
proc read_rows {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [dict create from [$box xMin] to [$box xMax] orient [$row getOrient] \
            step [[$row getSite] getWidth] height [[$row getSite] getHeight] taken {}]
    }
    set height [dict get [lindex [dict values $rows] 0] height]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            if {[dict exists $rows $y]} {
                dict with rows $y {
                    lappend taken [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    foreach y [dict keys $rows] {
        dict set rows $y taken [merge_spans [dict get $rows $y taken]]
    }
    return $rows
}

# M2 OCCUPANCY
# The M2 metal on each track, of every net's wires and vias and the supply
# grid, as sorted, disjoint spans.
proc via_m2_boxes {via} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc m2_metal {block} {
    set tech_m2 [[[ord::get_db] getTech] findLayer M2]
    set grid [$block findTrackGrid $tech_m2]
    set tracks [lsort -integer -unique [$grid getGridY]]
    set boxes {}
    set via_boxes [dict create]
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set origin_box [$via getBBox]
                    set x [expr {[$shape xMin] - [$origin_box xMin]}]
                    set y [expr {[$shape yMin] - [$origin_box yMin]}]
                    if {![dict exists $via_boxes $via]} {
                        dict set via_boxes $via [via_m2_boxes $via]
                    }
                    foreach box [dict get $via_boxes $via] {
                        lassign $box x0 y0 x1 y1
                        lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                    }
                } elseif {[[$shape getTechLayer] getName] eq "M2"} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set origin_box [$via getBBox]
                    set x [expr {[$sbox xMin] - [$origin_box xMin]}]
                    set y [expr {[$sbox yMin] - [$origin_box yMin]}]
                    if {![dict exists $via_boxes $via]} {
                        dict set via_boxes $via [via_m2_boxes $via]
                    }
                    foreach box [dict get $via_boxes $via] {
                        lassign $box x0 y0 x1 y1
                        lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                    }
                } elseif {[[$sbox getTechLayer] getName] eq "M2"} {
                    lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }

    # Metal within 27 nm of a track in y lies on that track.
    set metal [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set index [expr {max(0, [lsearch -bisect -integer $tracks [expr {$y0 - 27}]])}]
        foreach track [lrange $tracks $index end] {
            if {$track >= $y1 + 27} {
                break
            }
            if {$track > $y0 - 27} {
                dict lappend metal $track [list $x0 $x1]
            }
        }
    }
    dict for {track spans} $metal {
        dict set metal $track [merge_spans $spans]
    }
    return [list $tracks $metal]
}

# PIN SHAPES
# Upright M1 shapes of the pins that a tie reaches, per master and
# orientation: x centre and y range in the cell's own frame.
proc tied_pin_shapes {master orient} {
    set key "[$master getName] $orient"
    if {[info exists ::pin_shapes($key)]} {
        return $::pin_shapes($key)
    }
    set height [$master getHeight]
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] ne "INPUT" && ![string match TIE* [$master getName]]} {
            continue
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M1" || [$box getDY] <= [$box getDX]} {
                    continue
                }
                set y0 [$box yMin]
                set y1 [$box yMax]
                if {$orient eq "MX"} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                lappend shapes [list [expr {([$box xMin] + [$box xMax]) / 2}] $y0 $y1]
            }
        }
        lappend pins $shapes
    }
    set ::pin_shapes($key) $pins
    return $pins
}

# M2 obstructions of a master in the cell's own frame: the track, as an
# offset from the row, and the x range.
proc m2_obstructions {master orient} {
    set key "[$master getName] $orient"
    if {[info exists ::m2_obstructions($key)]} {
        return $::m2_obstructions($key)
    }
    set height [$master getHeight]
    set boxes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} {
            continue
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orient eq "MX"} {
            set middle [expr {$height - $middle}]
        }
        lappend boxes [list $middle [$box xMin] [$box xMax]]
    }
    set ::m2_obstructions($key) $boxes
    return $boxes
}

# True if no metal on the track comes within margin of from..to.
proc track_clear {metal track from to margin} {
    return [expr {![dict exists $metal $track] ||
        [clear_of [dict get $metal $track] [expr {$from - $margin}] [expr {$to + $margin}]]}]
}

# True if the cell's own M2 keeps its spacing to other metal, and each pin
# has a via place on some track with free M2 either side. An end of the
# cell's M2 also needs room on the tracks beside it, for the end-of-line
# and corner rules.
proc site_usable {master orient x row_y access} {
    lassign $access tracks metal
    foreach box [m2_obstructions $master $orient] {
        lassign $box middle x0 x1
        set track [expr {$row_y + $middle}]
        set from [expr {$x + $x0}]
        set to [expr {$x + $x1}]
        if {![track_clear $metal $track $from $to $::end_reach]} {
            return 0
        }
        set index [lsearch -exact -integer $tracks $track]
        foreach side [lrange $tracks [expr {$index - 1}] [expr {$index + 1}]] {
            if {![track_clear $metal $side $from $from $::side_reach] || ![track_clear $metal $side $to $to $::side_reach]} {
                return 0
            }
        }
    }
    foreach shapes [tied_pin_shapes $master $orient] {
        set reachable 0
        foreach shape $shapes {
            lassign $shape centre y0 y1
            set px [expr {$x + $centre}]
            foreach track $tracks {
                if {$track < $row_y + $y0 + $::via_margin || $track > $row_y + $y1 - $::via_margin} {
                    continue
                }
                if {[track_clear $metal $track $px $px [expr {$::via_reach + $::stub_reach}]]} {
                    set reachable 1
                    break
                }
            }
            if {$reachable} {
                break
            }
        }
        if {!$reachable} {
            return 0
        }
    }
    return 1
}

# PLACEMENT
# The free, usable site nearest to x, y within reach, else within twice the
# reach, else an error. Sites in rejected, as {x y} pairs, are not taken.
proc place_spare {inst x y rows_name access reach {rejected {}}} {
    upvar 1 $rows_name rows
    foreach limit [list $reach [expr {2 * $reach}]] {
        set found [nearest_site $inst $x $y $rows $access $limit $rejected]
        if {$found ne {}} {
            break
        }
    }
    if {$found eq {}} {
        error "spares: no usable free site within [expr {2 * $reach / 1000.0}] um for [$inst getName]"
    }
    lassign $found site row_y orient distance
    $inst setOrient $orient
    $inst setLocation $site $row_y
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    dict with rows $row_y {
        set taken [merge_spans [concat $taken [list [list $site [expr {$site + $width}]]]]]
    }
    return $distance
}

proc nearest_site {inst x y rows access limit rejected} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set best {}
    set best_distance $limit
    set order [lsort -real -index 1 [lmap row_y [dict keys $rows] {
        list $row_y [expr {abs($row_y + [dict get $rows $row_y height] / 2.0 - $y)}]
    }]]
    foreach entry $order {
        lassign $entry row_y dy
        if {$dy >= $best_distance} {
            break
        }
        set row [dict get $rows $row_y]
        set step [dict get $row step]
        set from [dict get $row from]
        set to [dict get $row to]

        # Site positions in the window, nearest to x first
        set candidates {}
        set low [expr {max($from, int($x - $best_distance - $width))}]
        set high [expr {min($to - $width, int($x + $best_distance))}]
        set first [expr {$from + $step * int(ceil(double($low - $from) / $step))}]
        for {set site $first} {$site <= $high} {incr site $step} {
            lappend candidates [list $site [expr {abs($site + $width / 2.0 - $x)}]]
        }
        foreach candidate [lsort -real -index 1 $candidates] {
            lassign $candidate site dx
            set distance [expr {hypot($dx, $dy)}]
            if {$distance >= $best_distance} {
                break
            }
            if {![clear_of [dict get $row taken] $site [expr {$site + $width}]] || [list $site $row_y] in $rejected} {
                continue
            }
            if {[site_usable $master [dict get $row orient] $site $row_y $access]} {
                set best [list $site $row_y [dict get $row orient] $distance]
                set best_distance $distance
                break
            }
        }
    }
    return $best
}

# LEGALITY
# The legalizer runs with every start cell locked and must find nothing to
# move, since a spare that it moved could lose the way into its pins.
proc check_spares_legal {block spare_names start_cells} {
    set sites [dict create]
    foreach name $spare_names {
        dict set sites $name [[$block findInst $name] getLocation]
    }
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    check_placement
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus [dict get $start_cells [$inst getName]]
        }
    }
    dict for {name site} $sites {
        if {[[$block findInst $name] getLocation] ne $site} {
            error "spares: the legalizer moved $name"
        }
    }
}

# CLOCK NET TOTALS
# Each net's total capacitance in a SPEF file, by name.
proc spef_totals {path} {
    set names [dict create]
    set totals [dict create]
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> index total]} {
            dict set totals [expr {[dict exists $names $index] ? [dict get $names $index] : $index}] $total
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        }
    }
    close $in
    return $totals
}

# The nets of the final SPEF whose total differs from the start's, with the
# final total.
proc changed_totals {start final} {
    set before [spef_totals $start]
    set after [spef_totals $final]
    if {[dict size $after] == 0 || [dict size $after] != [dict size $before]} {
        error "spares: $final has [dict size $after] nets, $start [dict size $before]"
    }
    set changed [dict create]
    dict for {name total} $after {
        if {![dict exists $before $name]} {
            error "spares: $name is not in $start"
        }
        if {$total != [dict get $before $name]} {
            dict set changed $name $total
        }
    }
    return $changed
}

# CLOCK TREE WEIGHTS
# The registers below each clock net, through the clock buffers and gates.
proc registers_below {net weights_name} {
    upvar 1 $weights_name weights
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set next {}
        foreach other [[$iterm getInst] getITerms] {
            set out [$other getNet]
            if {[$other isOutputSignal] && $out ne "NULL" && [$out getSigType] eq "CLOCK"} {
                set next $out
            }
        }
        if {$next ne ""} {
            incr count [registers_below $next weights]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    dict set weights [$net getName] $count
    return $count
}
