# Power of a saved stage at the typical corner, on the workload's activity
# This runs in openroad on the stage's DEF. The layout tool's own power
# calculation gave the flip-flops a third less internal power than the
# sign-off's on the same activity and layout.
set dir $::env(POWER_DIR)
set name $::env(POWER_NAME)

foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)

# Once the tree is built the clocks are propagated, so clock pins see its slews
if {[info exists ::env(POWER_TREE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(KIT)/setRC.tcl

if {[info exists ::env(POWER_PARASITICS)] && $::env(POWER_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Activity
# The SAIF gives every cell pin of the simulated netlist its net's figures.
# Pins that it does not name (cells added after that netlist) take activity
# propagated through their drivers, and the annotation report counts them.
read_saif -scope nlic_tb/dut $::env(POWER_SAIF)
report_activity_annotation > $dir/${name}_annotation.rpt

# Groups
report_power -digits 4 > $dir/${name}_power.rpt

# Every instance, with its master and whether it drives a clock net
set out [open $dir/${name}_instances.tsv w]
puts $out "instance\tcell\tnet_type\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    set net_type SIGNAL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set net_type CLOCK
        }
    }
    set power [sta::instance_power [get_cells -quiet [$inst getName]] [sta::cmd_scene]]
    puts $out [join [list [$inst getName] [$master getName] $net_type {*}$power] "\t"]
}
close $out
