# HELD-WIRE ROUTING
# The router moves the wires of neighbouring nets, clock trunks included,
# whatever their wire type, so a routed design is changed here in a scratch
# design read from DEF: every net that is not to be routed becomes a special
# net whose present shapes are special wires, which the router takes as fixed
# metal. Only the listed nets are routed, and their wiring is then spliced
# into the base DEF, so every other net keeps its wiring exactly. The scratch
# design must come from the DEF, because the router stops on one read from a
# database.

set held_route_dir [file dirname [file normalize [info script]]]

# A net's wire becomes special wiring of the same shapes.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shape [odb::new_dbShape]
        set shapes [odb::new_dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                # A via goes by its origin, which lies where its own box
                # starts less that box's offset.
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# KEEP-OUT
# keep_clear.py works the obstructions out from the layers, their tracks,
# the metal of every other net (each kept net's under its kind) and the
# routed nets' pins, which go to it in one file.
proc write_metal {block path kept routed} {
    set out [open $path w]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            puts $out "layer [$layer getName] [$layer getRoutingLevel] [$layer getDirection]"
            set grid [$block findTrackGrid $layer]
            if {$grid ne "NULL"} {
                set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
                puts $out "tracks [$layer getName] [lsort -integer -unique $coordinates]"
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $routed $name]} {
            foreach iterm [$net getITerms] {
                set transform [[$iterm getInst] getTransform]
                set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach box [$mpin getGeometry] {
                        set rect [odb::Rect]
                        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                        $transform apply $rect
                        puts $out "pin [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $pin $name"
                    }
                }
            }
            continue
        }
        set kind metal
        if {[dict exists $kept $name]} {
            set kind [dict get $kept $name]
        }
        foreach box [expr {[$net isSpecial] ? [special_metal $net] : [net_metal $net]}] {
            lassign $box layer x0 y0 x1 y1
            puts $out "$kind [$layer getName] $x0 $y0 $x1 $y1"
        }
    }
    close $out
}

# A net's metal as boxes on routing layers, each {layer x0 y0 x1 y1}.
proc net_metal {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set origin [$via getBBox]
        set x [expr {[$shape xMin] - [$origin xMin]}]
        set y [expr {[$shape yMin] - [$origin yMin]}]
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $boxes
}

proc special_metal {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set parts [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach part $parts {
                set layer [$part getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend boxes [list $layer [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                }
            }
        }
    }
    return $boxes
}

# The loaded design is replaced by the one in a DEF.
proc load_def {def} {
    set chip [[ord::get_db] getChip]
    if {$chip ne "NULL"} {
        odb::dbChip_destroy $chip
    }
    read_def $def
}

proc write_names {path names} {
    set out [open $path w]
    foreach name $names {
        puts $out $name
    }
    close $out
}

# Violations of the scratch route that touch a listed net, as boxes in
# database units, from the router's report.
proc listed_violations {report listed micron} {
    set boxes {}
    set in [open $report]
    set sources {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*srcs: (.*)} $line -> sources]} {
            continue
        }
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            continue
        }
        foreach source $sources {
            if {[string match net:* $source] && [dict exists $listed [string range $source 4 end]]} {
                lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $micron)} }]
                break
            }
        }
    }
    close $in
    return $boxes
}

# Routes the nets named in NETS of the design in DEF and writes OUT, the DEF
# with their new wiring and every other net as it was. The listed nets are
# routed up to -top_layer, the router's report of the scratch route goes to
# -drc, and -check names a report of the router's check of the whole spliced
# design, which is skipped if empty. OUT is left loaded, without constraints.
#
# With -keep_clear or -keep_apart, the routed nets keep out of the extraction
# context of those nets' wires, so that their extracted capacitance stays as
# it was: of -keep_clear nets entirely, while -keep_apart nets may be crossed
# on a layer of the other direction and leave a window round each routed
# pin. The -drc report then lists only violations that touch a listed net,
# since held wires beside the obstructions break spacing rules without harm.
# Where the router leaves a listed net in violation, the keep-out is cut
# round the violation and the route is repeated, up to -rounds times: first
# that of -keep_apart nets, by -relax um, then after -firm rounds also that
# of -keep_clear nets, by an eighth of -relax doubling each round.
proc held_route {def nets out args} {
    array set option [list -top_layer M4 -drc [file rootname $out]_drc.rpt -check {} -keep_clear {} -keep_apart {} \
        -relax 0.4 -rounds 8 -firm 2]
    array set option $args
    set work [file rootname $out]_scratch
    file mkdir $work
    set python python3
    if {[info exists ::env(PYTHON)]} {
        set python $::env(PYTHON)
    }
    set keeping [expr {[llength $option(-keep_clear)] + [llength $option(-keep_apart)] > 0}]
    set relaxed {}
    for {set round 0} {1} {incr round} {

        # SCRATCH DESIGN
        load_def $def
        set block [ord::get_db_block]
        set tech [[ord::get_db] getTech]
        set micron [$block getDbUnitsPerMicron]
        set listed [dict create]
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                error "held_route: $name is no signal net of $def"
            }
            dict set listed $name 1
        }
        if {[dict size $listed] == 0} {
            error "held_route: no net to route"
        }

        # KEEP-OUT
        if {$keeping && $round == 0} {
            set kept [dict create]
            foreach {names kind} [list $option(-keep_clear) clear $option(-keep_apart) apart] {
                foreach name $names {
                    set net [$block findNet $name]
                    if {$net eq "NULL" || [dict exists $listed $name]} {
                        error "held_route: $name is no held net of $def"
                    }
                    dict set kept $name $kind
                }
            }
            set routing {}
            foreach layer [$tech getLayers] {
                set level [$layer getRoutingLevel]
                if {[$layer getType] eq "ROUTING" && $level >= [[$tech findLayer $::min_layer] getRoutingLevel]
                    && $level <= [[$tech findLayer $option(-top_layer)] getRoutingLevel]} {
                    lappend routing [$layer getName]
                }
            }
            write_metal $block $work/metal.txt $kept $listed
            puts [exec $python $::held_route_dir/keep_clear.py --metal $work/metal.txt --routed {*}$routing \
                --out $work/keep_out.txt]
        }
        if {$keeping} {
            set lifted [dict create]
            foreach {box reach} $relaxed {
                foreach key [grid_keys {*}$box] {
                    dict lappend lifted $key $box $reach
                }
            }
            set count 0
            set skipped 0
            set in [open $work/keep_out.txt]
            while {[gets $in line] >= 0} {
                lassign $line name x0 y0 x1 y1 kind
                set parts [list [list $x0 $y0 $x1 $y1]]
                foreach key [grid_keys $x0 $y0 $x1 $y1] {
                    if {[dict exists $lifted $key]} {
                        foreach {hole reach} [dict get $lifted $key] {
                            if {$reach eq "all" || $kind eq "apart"} {
                                set parts [concat {*}[lmap part $parts { box_minus $part $hole }]]
                            }
                        }
                    }
                }
                if {[llength $parts] != 1 || [lindex $parts 0] ne [list $x0 $y0 $x1 $y1]} {
                    incr skipped
                }
                foreach part $parts {
                    odb::dbObstruction_create $block [$tech findLayer $name] {*}$part
                    incr count
                }
            }
            close $in
            puts "held_route: round $round, $count obstructions, $skipped cut around [expr {[llength $relaxed] / 2}] violations"
        }

        # HELD NETS
        set held 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
                continue
            }
            hold_net $net
            incr held
        }
        puts "held_route: $held nets held, [dict size $listed] to route up to $option(-top_layer)"

        # ROUTE
        # The obstructions fill parts of the coarse grid's cells, so the
        # global route may end over capacity there; the detailed route
        # decides.
        set_routing_layers -signal $::min_layer-$option(-top_layer)
        if {$keeping} {
            global_route -allow_congestion
        } else {
            global_route
        }
        # A pin that the held wires shut in stops the router. The caller
        # gets those pins in the error code, to move or swap the cells.
        set report [expr {$keeping ? "$work/route_drc.rpt" : $option(-drc)}]
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $report -bottom_routing_layer $::min_layer -top_routing_layer $option(-top_layer)
        } message]
        set log [utl::teeStringEnd]
        if {$failed} {
            set pins [lsort -unique [regexp -all -inline {No access point for \S+} $log]]
            set pins [lmap pin $pins { lindex $pin end }]
            if {[llength $pins] > 0} {
                return -code error -errorcode [list HELD_ROUTE ACCESS $pins] "held_route: no way into [llength $pins] pins"
            }
            return -code error $message
        }
        if {!$keeping} {
            break
        }
        set violations [listed_violations $report $listed $micron]
        puts "held_route: round $round, [llength $violations] violations on the routed nets"
        if {[llength $violations] == 0 || $round == $option(-rounds)} {
            break
        }
        if {$round < $option(-firm)} {
            set reach [expr {round($option(-relax) * $micron)}]
        } else {
            set reach [expr {round($option(-relax) * $micron / 8.0 * 2 ** ($round - $option(-firm)))}]
        }
        foreach box $violations {
            lassign $box x0 y0 x1 y1
            lappend relaxed [list [expr {max(0, $x0 - $reach)}] [expr {max(0, $y0 - $reach)}] \
                [expr {$x1 + $reach}] [expr {$y1 + $reach}]] [expr {$round < $option(-firm) ? "apart" : "all"}]
        }
    }
    if {$keeping} {
        write_listed_violations $report $listed $option(-drc)
    }
    write_def $work/routed.def
    write_names $work/nets.txt [dict keys $listed]

    # SPLICE
    puts [exec $python $::held_route_dir/splice_def.py splice --base $def --routed $work/routed.def --nets $work/nets.txt --out $out]
    load_def $out
    if {$option(-check) ne ""} {
        detailed_route -check_only -output_drc $option(-check)
    }
}

# The parts of box A outside box B.
proc box_minus {a b} {
    lassign $a x0 y0 x1 y1
    lassign $b u0 v0 u1 v1
    if {$u0 >= $x1 || $u1 <= $x0 || $v0 >= $y1 || $v1 <= $y0} {
        return [list $a]
    }
    set parts {}
    if {$v0 > $y0} {
        lappend parts [list $x0 $y0 $x1 $v0]
    }
    if {$v1 < $y1} {
        lappend parts [list $x0 $v1 $x1 $y1]
    }
    set low [expr {max($y0, $v0)}]
    set high [expr {min($y1, $v1)}]
    if {$u0 > $x0} {
        lappend parts [list $x0 $low $u0 $high]
    }
    if {$u1 < $x1} {
        lappend parts [list $u1 $low $x1 $high]
    }
    return $parts
}

# The router's report with only the violations that touch a listed net.
proc write_listed_violations {report listed path} {
    set in [open $report]
    set text [read $in]
    close $in
    set out [open $path w]
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        if {![regexp {srcs: ([^\n]*)} $entry -> sources]} {
            continue
        }
        foreach source $sources {
            if {[string match net:* $source] && [dict exists $listed [string range $source 4 end]]} {
                puts -nonewline $out "violation type:$entry"
                break
            }
        }
    }
    close $out
}

# Grid squares of 2 um that a box meets, for quick look-ups.
proc grid_keys {x0 y0 x1 y1} {
    set keys {}
    for {set i [expr {$x0 / 2000}]} {$i <= $x1 / 2000} {incr i} {
        for {set j [expr {$y0 / 2000}]} {$j <= $y1 / 2000} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

# STANDALONE SESSION
# With HELD_DEF set, this file is the whole session: HELD_NETS holds one net
# name a line, HELD_OUT gets the spliced DEF.
if {[info exists ::env(HELD_DEF)]} {
    source flow/ivs_engine/setup.tcl
    set names {}
    set in [open $::env(HELD_NETS)]
    while {[gets $in line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    close $in
    set top_layer M4
    if {[info exists ::env(HELD_TOP_LAYER)]} {
        set top_layer $::env(HELD_TOP_LAYER)
    }
    set out $::env(HELD_OUT)
    held_route $::env(HELD_DEF) $names $out -top_layer $top_layer \
        -drc [file rootname $out]_drc.rpt -check [file rootname $out]_check_drc.rpt
}
