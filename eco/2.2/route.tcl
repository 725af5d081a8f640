# Release 2.2: the gate patch on release 2.1's routed database, and the route
# of the nets that it touches

set out $::env(ECO_OUT)
set reports $::env(ECO_REPORTS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT)/setRC.tcl

set block [ord::get_db_block]
proc base_layers {block} {
    set cells {}
    foreach inst [$block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $cells]
}
set before [base_layers $block]

# Routing rules of the global route stage
# The signal and clock layer ranges, the blockages on the reserved Metal5
# tracks and the room by layer are release 2.1's, so the incremental route
# keeps its jogs off the chip's tracks as the first route did.
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal5" || [$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
        error "route: an obstruction other than a reserved-track blockage is in the database"
    }
    odb::dbObstruction_destroy $obstruction
}
source $::env(NLIC_ROOT)/flow/global_route.tcl
puts "route: [llength [$block getObstructions]] blockages on the reserved tracks"

# Patch
global_route -start_incremental
source $::env(ECO_PATCH)
foreach name $::eco_touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route: [llength $::eco_touched] nets touched: $::eco_touched"

# Timing of the new nets on estimated wires, before they are routed
estimate_parasitics -placement
set new_nets [lsearch -all -inline [lmap net [$block getNets] {$net getName}] eco_*]
report_checks -path_delay max -corner slow -through [get_nets $new_nets] -group_path_count 40 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -corner fast -through [get_nets $new_nets] -group_path_count 40 \
    -endpoint_path_count 1 -digits 3 > $reports/placed_hold.rpt

global_route -end_incremental

# Detailed route
# The router keeps every sound wire of release 2.1 and routes the touched
# nets. Antennas are cured by metal bridges alone, since a diode would be a
# new cell in the base layers.
detailed_route -bridge_antennas -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas} {
    error "route: $antennas antenna violations after the route"
}
detailed_route -check_only -output_drc $reports/final_drc.rpt
if {[file size $reports/final_drc.rpt]} {
    error "route: $reports/final_drc.rpt lists violations"
}

# Base layers
# Every cell of release 2.1, fill and tap cells included, keeps its master,
# place and orientation.
if {[base_layers $block] ne $before} {
    error "route: the base layers differ from release 2.1's"
}
puts "route: [llength $before] cells, masters, places and orientations as in release 2.1"
write_db $out/route.odb
