# Scan flops in place of every flop but the synchronizer stages

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set inverter [$db findMaster sg13g2_inv_1]

# Synchronizer stages
# Their wrappers' instance names come from the RTL; a flop below one of them
# keeps its master, so no chain passes through a crossing.
set syncs {}
foreach path [glob [file join [file dirname [file normalize [info script]]] .. rtl *.sv]] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach {match module name} [regexp -all -inline -line {^\s*(nlic_sync|nlic_reset_sync)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(} $text] {
        lappend syncs $name
    }
}
if {![llength $syncs]} {
    error "scan_swap: no synchronizer instances found in rtl/"
}

# Plain flops: sequential masters with a clock, data and output but no scan enable
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins [lmap mterm [$master getMTerms] {$mterm getName}]
    if {![$master isSequential] || "CLK" ni $pins || "D" ni $pins || "SCE" in $pins} {
        continue
    }
    set name [$inst getName]
    if {[llength [lmap part [lrange [split $name ./] 0 end-1] {expr {$part in $syncs ? $part : [continue]}}]]} {
        lappend kept $name
        continue
    }

    set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
    $scan setOrient [$inst getOrient]
    lassign [$inst getLocation] x y
    $scan setLocation $x $y
    $scan setPlacementStatus [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || $pin eq "Q_N"} {
            continue
        }
        [$scan findITerm $pin] connect $net
    }

    # The scan flop has no inverted output, so an inverter takes its place
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
        set q [$scan findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "${name}_q"]
        }
        set inv [odb::dbInst_create $block $inverter "${name}_qn"]
        [$inv findITerm A] connect [$q getNet]
        [$inv findITerm Y] connect [$inverted getNet]
    }

    # Placement guides of the floorplan stay with the register
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
        $group addInst $scan
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan_swap: $swapped flops made scan flops, [llength $kept] synchronizer stages kept: [lsort $kept]"
