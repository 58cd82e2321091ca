source flow/ivs_engine/setup.tcl
source flow/common/reroute.tcl
set ::clock_tree_built 1

# SPARE BASE
read_db $::env(ECO2_METAL_BASE)
read_constraints
set block [ord::get_db_block]
source $::env(ECO2_METAL_PATCH)
report_stage metal_base extracted
set out [open $build/reports/metal_points_base.txt w]
foreach register $patch_registers {
    with_output_to_variable paths {
        report_checks -path_delay min_max -to [get_pins "$register/D"] -format end -digits 1
    }
    puts $out $paths
}
close $out
set cells_before [llength [$block getInsts]]
set before [net_pins $block]

# PATCH
proc patch_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# Each spare's inputs leave their tie and its output takes a new net. Spares
# and ties are dont_touch, which the database enforces on every connection,
# so each is released for its own edit and held again after it.
foreach gate $patch_gates {
    lassign $gate name master pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "metal: no spare $name of $master in the spare base"
    }
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            set held [$tie isDoNotTouch]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch $held
        }
        $iterm connect [patch_net $block $net_name]
    }
    $inst setDoNotTouch 1
}

# Each moved pin leaves its present net for the patch output.
foreach move $patch_moves {
    lassign $move name pin old new
    set iterm [[$block findInst $name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} {
        error "metal: $name/$pin is on [[$iterm getNet] getName], not $old"
    }
    $iterm disconnect
    $iterm connect [patch_net $block $new]
    puts "metal: $name/$pin moved from $old to $new"
}

# CHANGED NETS
# Every net whose pins changed is routed again. The router keeps the wires
# that such a net has up to M4, cuts the branch to a pin that left and adds
# one to a new pin.
set after [net_pins $block]
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend changed $name
    }
}
file mkdir $build/metal
set out [open $build/metal/changed_nets.txt w]
puts $out [join [lsort $changed] \n]
close $out
if {[llength [$block getInsts]] != $cells_before} {
    error "metal: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
puts "metal: [llength $patch_gates] spares bound, [llength $patch_moves] pins moved, [llength $changed] nets changed"

# TIMING BEFORE ROUTING
# The new nets have no wires yet, so the paths through the patch are timed
# on placement estimates.
estimate_parasitics -placement
set out [open $build/reports/metal_patch.txt w]
foreach move $patch_moves {
    lassign $move name pin
    with_output_to_variable paths {
        report_checks -path_delay max -through [get_pins "$name/$pin"] -format full -fields {fanout cap slew} -digits 1
        report_checks -path_delay min -through [get_pins "$name/$pin"] -digits 1
    }
    puts $out $paths
}
close $out

save_stage metal/patch

# NETLIST FOR THE PROOF
# The patched nets have no wires yet, so the netlist is written here rather
# than by the export of routed levels, whose extraction stops on open nets.
# Cells without signal pins stay out, and the copy for the proof leaves the
# scan outputs off, as the export does.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
        }]
        if {[llength $signal_pins] == 0} {
            lappend physical [$master getName]
        }
    }
}
set scan_outputs [lsearch -all -inline -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out*}]
if {[llength $scan_outputs] == 0} {
    error "metal: no scan outputs in [$block getName]"
}
foreach name $scan_outputs {
    odb::dbBTerm_destroy [$block findBTerm $name]
}
write_verilog -remove_cells $physical $build/metal/netlist_noscan.v
