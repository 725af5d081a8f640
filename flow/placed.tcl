# Placed design: views, slow-corner timing and the reports that check-flow reads
# The database is the flow's own after electrical repair and legalization.
set dir $::env(PLACED_DIR)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
write_def $dir/nlic.def
write_verilog $dir/nlic.v

read_sdc $::env(SDC)
source $::env(KIT)/setRC.tcl
estimate_parasitics -placement

# Constraints
check_setup -verbose > $dir/check_setup.rpt

# Timing as placed
report_worst_slack -max -digits 3 > $dir/timing.rpt
report_tns -digits 3 >> $dir/timing.rpt
report_worst_slack -min -digits 3 >> $dir/timing.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt

# Macros
# Each SRAM must be fixed inside the core, off the others, and upright, so that
# its pins on the lower edge face the logic below it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set out [open $dir/macros.rpt w]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set problems {}
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
        lappend problems "status [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$macro getOrient] ni {R0 MY}} {
        lappend problems "orientation [$macro getOrient]"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    puts $out "macro $name [$macro getOrient] [expr {[llength $problems] ? "illegal: [join $problems {, }]" : "legal"}]"
}
close $out

# Supplies
# Every supply pin of every instance must be on a net, and the macros' pins on
# the grid's wires.
set out [open $dir/supplies.rpt w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts $out "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[[$inst getMaster] isBlock] && ![llength [$net getSWires]]} {
            puts $out "unconnected [$inst getName]/[[$iterm getMTerm] getName]: [$net getName] has no grid"
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
        puts $out "unconnected net [$net getName]: no grid"
    }
}
close $out

# Timing after setup repair
# The flow repairs setup only after the clock tree. The same repair here, in
# this session only and with ideal clocks, shows whether the logic itself fits
# the period once placed; nothing is written back.
repair_design
repair_timing -setup
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $dir/timing_setup_repaired.rpt
report_tns -digits 3 >> $dir/timing_setup_repaired.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $dir/setup_setup_repaired.rpt
