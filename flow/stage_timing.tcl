# Timing of a saved stage at both corners, clocks propagated
set dir $::env(STAGE_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(KIT)/setRC.tcl
switch $::env(STAGE_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules
    }
}

# Slack, worst over the corners, then the worst paths of each
report_worst_slack -max -digits 3 > $dir/timing.rpt
report_tns -max -digits 3 >> $dir/timing.rpt
report_worst_slack -min -digits 3 >> $dir/timing.rpt
report_tns -min -digits 3 >> $dir/timing.rpt
report_clock_latency -digits 3 > $dir/latency.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $dir/setup.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -digits 3 > $dir/hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
report_design_area > $dir/area.rpt

# Clock gate enables
# The enable of an integrated gate is checked against the gate's own clock pin,
# which the tree reaches early, so these paths get less than a period.
set enables {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend enables $pin
        }
    }
}
set out [open $dir/gating.rpt w]
if {[llength $enables]} {
    set setup [lindex [lsort -real [lmap pin $enables {get_property $pin slack_max}]] 0]
    set hold [lindex [lsort -real [lmap pin $enables {get_property $pin slack_min}]] 0]
    puts $out "clock gate enables: [llength $enables] pins, worst setup slack [format %.3f $setup] ns, worst hold slack [format %.3f $hold] ns"
} else {
    puts $out "clock gate enables: none found"
}
close $out
if {[llength $enables]} {
    report_checks -path_delay max -corner slow -to $enables -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $dir/gating.rpt
    report_checks -path_delay min -corner fast -to $enables -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $dir/gating.rpt
}

# SRAM inputs and their observation
# The pins that the test multiplexer drives, and the observe flip-flops that
# their taps feed. The flow times the observation at the func period, with
# test_mode free, so these are ordinary paths.
set sram_pins {}
foreach cell [get_cells *u_macro] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {/A_(MEN|WEN|REN|ADDR\[\d+\]|DIN\[\d+\])$} [get_full_name $pin]]} {
            lappend sram_pins $pin
        }
    }
}
set observe_pins [get_pins shadow_observe_*/D]
set out [open $dir/sram_inputs.rpt w]
foreach {label pins} [list "SRAM inputs" $sram_pins "observe flip-flops" $observe_pins] {
    if {![llength $pins]} {
        puts $out "$label: none found"
        continue
    }
    set setup [lindex [lsort -real [lmap pin $pins {get_property $pin slack_max}]] 0]
    set hold [lindex [lsort -real [lmap pin $pins {get_property $pin slack_min}]] 0]
    set slew [lindex [lsort -real -decreasing [lmap pin $pins {get_property $pin slew_max}]] 0]
    puts $out "$label: [llength $pins] pins, worst setup slack [format %.3f $setup] ns, worst hold slack [format %.3f $hold] ns, largest slew [format %.3f $slew] ns"
}
close $out
if {[llength $sram_pins]} {
    report_checks -path_delay min -corner fast -to $sram_pins -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $dir/sram_inputs.rpt
}
if {[llength $observe_pins]} {
    report_checks -path_delay max -corner slow -to $observe_pins -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $dir/sram_inputs.rpt
}
