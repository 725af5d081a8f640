# Timing of a saved stage in both modes at both corners, clocks propagated
set dir $::env(STAGE_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

source $::env(NLIC_ROOT)/flow/modes.tcl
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

# Worst slack of a mode's scenes, to the given pins or to every endpoint
proc worst_slack {pins scenes delay} {
    set to [expr {$pins eq "*" ? {} : [list -to $pins]}]
    set paths [find_timing_paths -path_delay $delay -scenes $scenes {*}$to -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none timed"
    }
    return "[format %.3f [get_property [lindex $paths 0] slack]] ns"
}

# Slack, worst over the modes and corners and then by mode, then the worst
# paths of each
report_worst_slack -max -digits 3 > $dir/timing.rpt
report_tns -max -digits 3 >> $dir/timing.rpt
report_worst_slack -min -digits 3 >> $dir/timing.rpt
report_tns -min -digits 3 >> $dir/timing.rpt
set out [open $dir/timing.rpt a]
foreach {mode scenes} {func {slow fast} capture {capture_slow capture_fast}} {
    puts $out "$mode: worst setup slack [worst_slack * $scenes max], worst hold slack [worst_slack * $scenes min]"
}
close $out
report_clock_latency -digits 3 > $dir/latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $dir/setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -digits 3 > $dir/hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $dir/hold_fast.rpt
report_checks -path_delay max -scenes capture_slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $dir/setup_capture.rpt
report_checks -path_delay min -scenes {capture_slow capture_fast} -group_path_count 20 -digits 3 > $dir/hold_capture.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
report_design_area > $dir/area.rpt

# Clock gate enables
# A gate's functional enable (GATE) is timed with the functional constraints
# and its scan enable (SCE) with the capture constraints, each against the
# gate's own clock pin, which the tree reaches early, so these paths get less
# than a period. The observe flip-flops' gates have test_mode on GATE, which
# is constant in both modes, so their GATE pins have no timed path.
set gates [lsearch -all -inline -not [lmap cell [get_cells -hierarchical *] {
    expr {[get_property [get_lib_cells -of_objects $cell] is_clock_gate] ? $cell : ""}
}] ""]
set functional [get_pins -of_objects $gates -filter "name == GATE"]
set scan [get_pins -of_objects $gates -filter "name == SCE"]
set out [open $dir/gating.rpt w]
puts $out "clock gates: [llength $gates]"
foreach {label pins scenes} [list "functional enables (GATE, func)" $functional {slow fast} \
    "scan enables (SCE, capture)" $scan {capture_slow capture_fast}] {
    if {![llength $pins]} {
        puts $out "$label: none found"
        continue
    }
    puts $out "$label: [llength $pins] pins, worst setup slack [worst_slack $pins $scenes max], worst hold slack [worst_slack $pins $scenes min]"
}
close $out
if {[llength $functional]} {
    report_checks -path_delay max -scenes slow -to $functional -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $dir/gating.rpt
    report_checks -path_delay min -scenes fast -to $functional -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $dir/gating.rpt
}
if {[llength $scan]} {
    report_checks -path_delay max -scenes capture_slow -to $scan -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $dir/gating.rpt
    report_checks -path_delay min -scenes {capture_slow capture_fast} -to $scan -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $dir/gating.rpt
}

# SRAM inputs and their observation
# The pins that the test multiplexer drives, timed in both modes, and the
# observe flip-flops that their taps feed, which only capture clocks.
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
foreach {label pins scenes} [list "SRAM inputs (func)" $sram_pins {slow fast} \
    "SRAM inputs (capture)" $sram_pins {capture_slow capture_fast} \
    "observe flip-flops (capture)" $observe_pins {capture_slow capture_fast}] {
    if {![llength $pins]} {
        puts $out "$label: none found"
        continue
    }
    set slew [lindex [lsort -real -decreasing [lmap pin $pins {get_property $pin slew_max}]] 0]
    puts $out "$label: [llength $pins] pins, worst setup slack [worst_slack $pins $scenes max], worst hold slack [worst_slack $pins $scenes min], largest slew [format %.3f $slew] ns"
}
close $out
if {[llength $sram_pins]} {
    report_checks -path_delay min -scenes {fast capture_fast} -to $sram_pins -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $dir/sram_inputs.rpt
}
if {[llength $observe_pins]} {
    report_checks -path_delay max -scenes capture_slow -to $observe_pins -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $dir/sram_inputs.rpt
    report_checks -path_delay min -scenes {capture_slow capture_fast} -to $observe_pins -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $dir/sram_inputs.rpt
}
