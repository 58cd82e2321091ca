source flow/ivs_engine/setup.tcl
set ::clock_tree_built 1

read_db $::env(CLOCK_REPORT_DB)
read_constraints
read_spef $::env(CLOCK_REPORT_SPEF)
set name $::env(CLOCK_REPORT_NAME)

# SINK GROUPS
# Grouped as the flow's clock tree report groups them. A spare flop's clock
# pin is tied low and carries no clock, so it is counted apart. Any other
# register without a clock fails the report.
set groups [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        if {![string match spare_* [get_full_name $cell]]} {
            error "clock_report: [get_full_name $pin] has no clock"
        }
        lappend unclocked $pin
        continue
    }
    if {[string match SDF* $ref] || [string match DFF* $ref]} {
        set kind [get_name $clocks]
    } elseif {[string match fakeram* $ref]} {
        set kind memories
    } else {
        set kind blocks
    }
    dict lappend groups $kind $pin
}
foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "direction == input"] {
    if {[get_name $pin] eq "CLK"} {
        dict lappend groups gates $pin
    }
}
if {![dict exists $groups core_clk] || ![dict exists $groups apb_clk]} {
    error "clock_report: no registers on core_clk or apb_clk"
}

# REPORT
with_output_to_variable summary {
    puts "clock arrivals (ps, late, corner [lindex $::corners 0])"
    dict for {kind pins} $groups {
        puts [arrival_line $kind $pins]
    }
    puts [format "%-10s %6d  spare flops, clock pin tied low" unclocked [llength $unclocked]]
    foreach kind {memories blocks} {
        if {[dict exists $groups $kind]} {
            foreach pin [dict get $groups $kind] {
                puts [format "  %-40s %6.1f  slew %5.1f" [get_full_name $pin] \
                    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
            }
        }
    }
    report_clock_latency -include_internal_latency -digits 1
    report_clock_skew -include_internal_latency -digits 1
    report_clock_skew -hold -include_internal_latency -digits 1
}
set out [open $build/reports/${name}_clock.txt w]
puts $out $summary
close $out
puts $summary
