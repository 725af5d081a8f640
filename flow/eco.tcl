# Timing ECO on the routed block

# The router's database is read with extracted parasitics at both corners and
# in both the functional and the capture mode, as the final stage reads it. Where setup or hold still misses, repair sizes and
# buffers on the routed block, the moved and new cells are legalized, and only
# the nets whose pins changed are routed again. A block that meets both is
# written out unchanged.
set reports $::env(ECO_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)

source $::env(NLIC_ROOT)/flow/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

proc worst_slack {kind} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
set setup_before [worst_slack max]
set hold_before [worst_slack min]
report_worst_slack -max -digits 3 > $reports/before.rpt
report_worst_slack -min -digits 3 >> $reports/before.rpt
report_tns -max -digits 3 >> $reports/before.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/hold_before.rpt

if {$setup_before >= 0.0 && $hold_before >= 0.0} {
    puts "eco: setup [format %.3f $setup_before] ns and hold [format %.3f $hold_before] ns met, block unchanged"
    write_db $::env(ECO_OUTPUT)
    exit
}

# Each cell's master and place, and each net's pins, before the repair
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
array set cell_before {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# Routing layers and the rules' clock layers, as the global route stage set
# them. Its blockages on the reserved tracks are kept in the database.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(NLIC_CLOCK_LAYERS)
set blockages [llength [$block getObstructions]]
puts "eco: $blockages routing blockages in the routed database"
if {$blockages == 0} {
    source $::env(PLATFORM_DIR)/reserved_tracks.tcl
}
source [file join [file dirname [info script]] padding.tcl]
global_route -start_incremental

# Setup first with a small margin for the extraction's spread, then hold only
# where it misses
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose

# Only new and resized cells move in legalization, so that the other cells
# keep their wires
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed, or whose cells were resized or moved, lose their
# wires and are routed again; the rest keep theirs.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)]} {
        incr added
    } elseif {$cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    } else {
        incr changed
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set route_args [list -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1]
detailed_route {*}$route_args

# Antennas on the new wires, repaired as the route stage repairs them
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/antennas.rpt
global_connect

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 3 > $reports/after.rpt
report_worst_slack -min -digits 3 >> $reports/after.rpt
report_tns -max -digits 3 >> $reports/after.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/setup_after.rpt
puts "eco: setup [format %.3f $setup_before] to [format %.3f [worst_slack max]] ns, hold [format %.3f $hold_before] to [format %.3f [worst_slack min]] ns"
write_db $::env(ECO_OUTPUT)
