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

# Routes the nets named in NETS of the design in DEF and writes OUT, the DEF
# with their new wiring and every other net as it was. The listed nets are
# routed up to -top_layer, the router's report of the scratch route goes to
# -drc, and -check names a report of the router's check of the whole spliced
# design, which is skipped if empty. OUT is left loaded, without constraints.
proc held_route {def nets out args} {
    array set option [list -top_layer M4 -drc [file rootname $out]_drc.rpt -check {}]
    array set option $args
    set work [file rootname $out]_scratch
    file mkdir $work

    # SCRATCH DESIGN
    load_def $def
    set block [ord::get_db_block]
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
    set_routing_layers -signal $::min_layer-$option(-top_layer)
    global_route
    # A pin that the held wires shut in stops the router. The caller gets
    # those pins in the error code, to move or swap the cells.
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $option(-drc) -bottom_routing_layer $::min_layer -top_routing_layer $option(-top_layer)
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
    write_def $work/routed.def
    write_names $work/nets.txt [dict keys $listed]

    # SPLICE
    set python python3
    if {[info exists ::env(PYTHON)]} {
        set python $::env(PYTHON)
    }
    puts [exec $python $::held_route_dir/splice_def.py splice --base $def --routed $work/routed.def --nets $work/nets.txt --out $out]
    load_def $out
    if {$option(-check) ne ""} {
        detailed_route -check_only -output_drc $option(-check)
    }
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
