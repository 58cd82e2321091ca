source flow/ivs_engine/setup.tcl
source eco/iteration_limit/edit.tcl
source eco/zero_price/held_route.tcl
source eco/zero_price/spare_sites.tcl
set ::clock_tree_built 1

# REVISION 2 TOP
read_db $::env(SPARES_START)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# TIMING BEFORE
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/start.spef
read_spef $build/start.spef
set clock_names {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_names [$net getName]
    }
}
write_spef -nets $clock_names $build/start_clock.spef
with_output_to_variable slack {
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
}
set timing [open $build/reports/spares_timing.txt w]
puts $timing "revision 2\n$slack"

# FILL OUT
# Each filler is noted, so that those clear of the spares go back under their
# own names and places at the end.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "spares: [llength $fillers] fillers removed"
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
save_stage spares_fill_out

# SPARE PLAN
set kinds {}
set clusters {}
set plan [open $::env(SPARES_PLAN)]
while {[gets $plan line] >= 0} {
    switch [lindex $line 0] {
        tie { set tie_master [lindex $line 1] }
        kind { lappend kinds [lrange $line 1 3] }
        cluster { lappend clusters [lrange $line 1 3] }
    }
}
close $plan

# SPARE CLUSTERS
# Each cluster's own TIELO drives every spare input of the cluster, and every
# output is left open. The tie goes nearest the cluster's site, then the
# spares from the widest down, each to a free site whose pins the tie can
# reach. No start cell moves.
set micron [$block getDbUnitsPerMicron]
set reach [expr {15 * $micron}]
set rows [read_rows $block]
set access [m2_metal $block]
set kinds [lsort -decreasing -integer -index 3 [lmap kind $kinds {
    linsert $kind end [[$db findMaster [lindex $kind 1]] getWidth]
}]]
set spares [dict create]
set tie_nets {}
set farthest 0
foreach cluster $clusters {
    lassign $cluster name x y
    set site [list [expr {round($x * $micron)}] [expr {round($y * $micron)}]]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${name}_tie]
    set net [odb::dbNet_create $block spare_${name}_tielo]
    [$tie findITerm L] connect $net
    lappend tie_nets [$net getName]
    set members [list $tie]
    foreach kind $kinds {
        lassign $kind label master count width
        for {set index 1} {$index <= $count} {incr index} {
            set cell spare_${name}_$label
            if {$count > 1} {
                append cell _$index
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] $cell]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $net
                }
            }
            lappend members $inst
        }
    }
    foreach inst $members {
        set farthest [expr {max($farthest, [place_spare $inst {*}$site rows $access $reach])}]
        dict set spares [$inst getName] $site
    }
}
puts "spares: [dict size $spares] cells in [llength $clusters] clusters, farthest [format %.2f [expr {$farthest / $micron}]] um from its site"
check_spares_legal $block [dict keys $spares] $start_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
save_stage spares_place

# TIE ROUTING
# Only the tie nets are routed, up to M4, and every other net keeps its
# wiring. Where a held wire still shuts a spare's pin in, the router stops:
# that spare moves to its next reachable site and the route is tried again.
# This route settles the placement; the ties are routed again below.
set rejected [dict create]
for {set round 1} {1} {incr round} {
    if {![catch {
        held_route $build/spares_place.def $tie_nets $build/spares_route.def -top_layer M4 -drc $build/reports/spares_drc.rpt
    } message options]} {
        break
    }
    lassign [dict get $options -errorcode] kind reason pins
    if {$kind ne "HELD_ROUTE" || $reason ne "ACCESS" || $round == 5} {
        return -options $options $message
    }
    load_def $build/spares_place.def
    set block [ord::get_db_block]
    set moving [lsort -unique [lmap pin $pins { lindex [split $pin /] 0 }]]
    puts "spares: round $round, [llength $pins] pins shut in, moving $moving"
    foreach name $moving {
        set inst [$block findInst $name]
        dict lappend rejected $name [$inst getLocation]
        $inst setPlacementStatus NONE
    }
    set rows [read_rows $block]
    set access [m2_metal $block]
    foreach name $moving {
        place_spare [$block findInst $name] {*}[dict get $spares $name] rows $access $reach [dict get $rejected $name]
    }
    check_spares_legal $block [dict keys $spares] $start_cells
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]
    save_stage spares_place
}
# CLOCK NETS KEPT CLEAR
# Sign-off refers the port delays to the register whose clock arrival lies
# nearest the mean, and the registers crowd so close round the mean that a
# few femtoseconds pick another one, with another late arrival. A tie wire
# beside, over or under a clock wire changes that net's extracted capacitance
# and so moves every arrival below it. The ties are therefore routed again,
# out of the extraction context of the clock wires. A net that carries 5% or
# more of its clock's registers is kept clear entirely; the others may be
# crossed, and keep a window round each tie pin. The clock nets of both
# routes are compared with revision 2's.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef -nets $clock_names $build/spares_clock_near.spef
set near_changed [changed_totals $build/start_clock.spef $build/spares_clock_near.spef]
puts "spares: [dict size $near_changed] clock nets changed by the ties routed without keep-out"
set block [ord::get_db_block]
set firm {}
foreach root {core_clk apb_clk} {
    set weights [dict create]
    set total [registers_below [$block findNet $root] weights]
    dict for {name count} $weights {
        if {$count >= 0.05 * $total} {
            lappend firm $name
        }
    }
    puts "spares: $root reaches $total registers"
}
set loose {}
foreach name $clock_names {
    if {$name ni $firm} {
        lappend loose $name
    }
}
puts "spares: [llength $firm] clock nets kept clear, [llength $loose] kept apart"
held_route $build/spares_place.def $tie_nets $build/spares_route.def -top_layer M4 \
    -drc $build/reports/spares_drc.rpt -keep_clear $firm -keep_apart $loose
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef -nets $clock_names $build/spares_clock.spef
set changed [changed_totals $build/start_clock.spef $build/spares_clock.spef]
puts "spares: [dict size $changed] clock nets changed by the ties kept clear"

# CLOCK NET REPORT
# Every clock net that either route changed, in pF as extracted.
set start_totals [spef_totals $build/start_clock.spef]
set near_totals [spef_totals $build/spares_clock_near.spef]
set final_totals [spef_totals $build/spares_clock.spef]
set clock_report [open $build/reports/spares_clock.txt w]
puts $clock_report [format "%-32s %-6s %12s %12s %12s" clock_net kept revision_2 no_keep_out final]
foreach name [lsort -unique [concat [dict keys $near_changed] [dict keys $changed]]] {
    puts $clock_report [format "%-32s %-6s %12s %12s %12s" $name [expr {$name in $firm ? "clear" : "apart"}] \
        [dict get $start_totals $name] [dict get $near_totals $name] [dict get $final_totals $name]]
}
close $clock_report

read_constraints
set block [ord::get_db_block]
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
save_stage spares_route

# FILL BACK
# Fillers clear of the spares return under their own names; the gaps left
# around the spares take new ones.
set restored [restore_fillers $block $fillers $start_cells]
filler_placement -prefix SPARES_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
puts "spares: $restored of [llength $fillers] fillers restored"
save_stage final

# ROUTER CHECK AND TIMING AFTER
# The router checks the whole spliced design, since the scratch route saw
# the held wires only as fixed metal.
detailed_route -check_only -output_drc $build/reports/spares_check_drc.rpt
report_stage spares_final extracted
with_output_to_variable slack {
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
}
puts $timing "spare base\n$slack"
close $timing

# SPARE REPORT
set out [open $build/reports/spares.txt w]
puts $out [format "%-24s %-24s %10s %10s  %s" spare master x_um y_um cluster]
set placed {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend placed $inst
    }
}
foreach inst [lsort -command by_name $placed] {
    lassign [$inst getLocation] x y
    regexp {^spare_(c\d+)_} [$inst getName] -> cluster
    puts $out [format "%-24s %-24s %10.3f %10.3f  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}] $cluster]
}
puts $out ""
puts $out [format "%-24s %6s %8s" tie_net loads wired]
foreach name [lsort $tie_nets] {
    set net [$block findNet $name]
    puts $out [format "%-24s %6d %8s" $name [expr {[llength [$net getITerms]] - 1}] \
        [expr {[$net getWire] ne "NULL" ? "yes" : "no"}]]
}
close $out
