# Release 1.1: electrical and timing repair of the spliced database, on global routes

set out $::env(ECO_OUT)
set reports $::env(ECO_REPORTS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $out/splice.odb

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT)/setRC.tcl
source $::env(KIT)/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
source $::env(NLIC_ROOT)/flow/padding.tcl
source $::env(ECO_PATCH)
source [file join [file dirname [info script]] nets.tcl]

set block [ord::get_db_block]

# Cells of release 1.0
# They keep their size and place for the whole session: they are locked and
# marked dont_touch, so repair may buffer their nets but changes only the new
# cells and the buffers it adds. The new leaf clock buffers are kept as made,
# like the rest of the tree.
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
set new_names {}
foreach entry $eco_new {
    dict set new_names [db_name [lindex $entry 0]] 1
}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_clkbuf_* $name] || (![string match eco_* $name] && ![dict exists $new_names $name])} {
        lappend kept [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc slack_summary {label} {
    puts "repair: $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

estimate_parasitics -global_routing
slack_summary "before repair"

set before [net_pins]
global_route -start_incremental
repair_design -verbose
detailed_placement
puts "repair: wires of [destroy_changed_wires $before] nets taken away"
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
slack_summary "after electrical repair"

# Sign-off times the slow corner with more wire capacitance than these
# estimates, and read 0.25 ns less slack than extraction here on the update
# path of the first splice, so setup is repaired with a margin.
set before [net_pins]
global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -skip_cell_moves -verbose
detailed_placement
puts "repair: wires of [destroy_changed_wires $before] nets taken away"
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Antennas of the new and rerouted nets, on the global routes
set before [net_pins]
global_route -start_incremental
repair_antennas
detailed_placement
puts "repair: wires of [destroy_changed_wires $before] nets taken away"
global_route -end_incremental -congestion_report_file $reports/congestion_antennas.rpt

foreach item $kept {
    lassign $item inst status touch
    $inst setDoNotTouch $touch
    $inst setPlacementStatus $status
}

# Cells and nets that repair added take the eco_ prefix too
set renamed 0
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && ![string match eco_* [$inst getName]]} {
        $inst rename "eco_[$inst getName]"
        incr renamed
    }
}
foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]] && ![string match eco_* [$net getName]]} {
        $net rename "eco_[$net getName]"
    }
}
puts "repair: $renamed cells added"

check_placement -verbose -report_file_name $reports/grt_placement.rpt
if {[file exists $reports/grt_placement.rpt] && [file size $reports/grt_placement.rpt]} {
    error "repair: the placement is not legal, see $reports/grt_placement.rpt"
}
estimate_parasitics -global_routing
slack_summary "after repair, global route"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 3 > $reports/grt_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/grt_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

# Detailed routing follows only from a global route whose timing is met at
# both corners
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < 0 || $hold < 0} {
    error "repair: setup [format %.3f $setup] ns and hold [format %.3f $hold] ns after repair on global routes; read $reports/grt_setup.rpt and the congestion reports before routing"
}
write_db $out/grt.odb
