source flow/ivs_engine/setup.tcl
source eco/zero_price/held_route.tcl
source $::env(ECO2_METAL_PATCH)
set ::clock_tree_built 1

# CHANGED NETS
set in [open $build/metal/changed_nets.txt]
set nets [split [string trim [read $in]] \n]
close $in
load_def $build/metal/patch.def
set block [ord::get_db_block]
set spares [dict create]
foreach gate $patch_gates {
    dict set spares [lindex $gate 0] 1
}

proc wire_top {net} {
    set top 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $top
    }
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# BRANCH NETS
# The router lays a listed net with wires above its top layer again below
# it, so a net with wires above M4 that gains a spare input is held whole.
# Its new pins and one pin of its own go to a branch net, which is routed
# with M4 on top and then joins the held net's wiring at that pin. The pin
# is the driver's first, then a flop's, then any other, nearest first: the
# small input pins of logic cells under the held net's wires left the
# router no way in. The router's scratch report shows each branch net
# touching its held net at the shared pin, which the join makes one net.
proc anchor_pins {net spares} {
    set new_pins {}
    set ranked {}
    foreach iterm [$net getITerms] {
        if {[dict exists $spares [[$iterm getInst] getName]]} {
            lappend new_pins $iterm
        }
    }
    if {[llength $new_pins] == 0} {
        error "metal: [$net getName] has wires above M4 and no spare input"
    }
    lassign [[[lindex $new_pins 0] getInst] getLocation] x y
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_pins $iterm] >= 0} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set rank [expr {[$iterm isOutputSignal] ? 0 : [string match *DFF* [$master getName]] ? 1 : 2}]
        lassign [[$iterm getInst] getLocation] ix iy
        lappend ranked [list $rank [expr {abs($ix - $x) + abs($iy - $y)}] $iterm]
    }
    return [list $new_pins [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set high {}
foreach name $nets {
    if {[wire_top [$block findNet $name]] > 4} {
        lappend high $name
    }
}
set choice [dict create]
foreach name $high {
    dict set choice $name 0
}
set python python3
if {[info exists ::env(PYTHON)]} {
    set python $::env(PYTHON)
}

# HELD-WIRE ROUTE
# Every net outside the list keeps its wiring. A branch whose pin the router
# cannot reach, or that leaves a violation after the join, takes its net's
# next pin in another round.
for {set round 1} {1} {incr round} {
    load_def $build/metal/patch.def
    set block [ord::get_db_block]
    set listed [lmap name $nets { expr {[lsearch -exact $high $name] >= 0 ? [continue] : $name} }]
    set branches {}
    set anchors [dict create]
    foreach name $high {
        set net [$block findNet $name]
        lassign [anchor_pins $net $spares] new_pins candidates
        if {[dict get $choice $name] >= [llength $candidates]} {
            error "metal: no pin of $name left to branch from"
        }
        set anchor [lindex $candidates [dict get $choice $name]]
        dict set anchors [pin_name $anchor] $name
        set branch [odb::dbNet_create $block eco2_branch_$name]
        $branch setSigType SIGNAL
        foreach iterm [concat $new_pins [list $anchor]] {
            $iterm disconnect
            $iterm connect $branch
        }
        lappend listed eco2_branch_$name
        lappend branches "eco2_branch_$name $name"
        puts "metal: round $round, $name (wires up to M[wire_top $net]) branches from [pin_name $anchor]"
    }
    write_def $build/metal/patch_branches.def
    set out [open $build/metal/route_nets.txt w]
    puts $out [join $listed \n]
    close $out
    set out [open $build/metal/branches.txt w]
    puts $out [join $branches \n]
    close $out

    set retry {}
    set routed 0
    if {[catch {
        held_route $build/metal/patch_branches.def $listed $build/metal/route_branches.def -top_layer M4 \
            -drc $build/reports/metal_drc.rpt
    } message options]} {
        set code [dict get $options -errorcode]
        if {[lrange $code 0 1] ne {HELD_ROUTE ACCESS}} {
            return -options $options $message
        }
        foreach pin [lindex $code 2] {
            if {![dict exists $anchors $pin]} {
                error "metal: the router has no way into $pin"
            }
            lappend retry [dict get $anchors $pin]
        }
    } else {
        set routed 1
        puts [exec $python eco/zero_price/branch_def.py --base $build/metal/patch.def \
            --routed $build/metal/route_branches.def --nets $build/metal/route_nets.txt \
            --branches $build/metal/branches.txt --out $build/metal/route.def]
        load_def $build/metal/route.def
        detailed_route -check_only -output_drc $build/reports/metal_check_drc.rpt
        set in [open $build/reports/metal_check_drc.rpt]
        set report [read $in]
        close $in
        foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
            if {[lsearch -exact $high $name] >= 0} {
                lappend retry $name
            }
        }
        if {[llength $retry] == 0} {
            break
        }
    }
    if {$round == 4} {
        if {!$routed} {
            error "metal: no route after $round rounds"
        }
        puts "metal: violations left after $round rounds"
        break
    }
    foreach name [lsort -unique $retry] {
        dict incr choice $name
    }
}
read_constraints
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
save_stage metal/route

# CONFIRMING EXTRACTION
report_stage eco2 extracted
set out [open $build/reports/metal_points.txt w]
foreach register $patch_registers {
    with_output_to_variable paths {
        report_checks -path_delay min_max -to [get_pins "$register/D"] -format end -digits 1
    }
    puts $out $paths
}
close $out
save_stage final
