# Release 1.1: detailed route of the repaired database, antennas and fill

set out $::env(ECO_OUT)
set reports $::env(ECO_REPORTS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $out/grt.odb

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT)/setRC.tcl
source $::env(NLIC_ROOT)/flow/padding.tcl

# The router keeps the sound wires of release 1.0 and routes the nets whose
# wires the splice and the repairs took away; it cures antennas at its end.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The router's checker, afresh on the filled layout
detailed_route -check_only -output_drc $reports/final_drc.rpt
foreach report {route_antennas final_drc} {
    if {[file size $reports/$report.rpt]} {
        error "route: $reports/$report.rpt lists violations"
    }
}
write_db $out/final.odb
