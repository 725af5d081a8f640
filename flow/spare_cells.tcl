# Spare cells for metal-only changes, in groups on a grid over the core

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# One group
# Each entry is a name, a master and the level its inputs are tied to. The
# levels are split only to keep every tie cell within the fanout limit of
# eight. The flip-flop is the scan flip-flop that every flop is swapped to.
set group {
    nand2_0 sg13g2_nand2_1 high
    nand2_1 sg13g2_nand2_1 high
    ao21 sg13g2_a21o_1 high
    nor2_0 sg13g2_nor2_1 low
    nor2_1 sg13g2_nor2_1 low
    inv_0 sg13g2_inv_1 low
    inv_1 sg13g2_inv_2 low
    buf sg13g2_buf_2 low
    mux2 sg13g2_mux2_1 low
    xor2 sg13g2_xor2_1 low
    flop sg13g2_sdfrbpq_1 {}
}
set per_group [expr {[llength $group] / 3}]
set fanout 8

# Groups
# Release 2.1 placed 45 groups, 1% of its cells. Later releases keep that
# count and its grid, so that the spare list in the integration notes and any
# metal-only change planned on it stay valid.
set needed 45

# Keep-outs
# A group's box must stay this far from every SRAM and placement blockage,
# which also keeps groups out of the channels between the history SRAMs.
set clearance [expr {10 * $micron}]
set half_width [expr {20 * $micron}]
set half_height [expr {8 * $micron}]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc usable {x y keepouts reach_x reach_y} {
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x + $reach_x > $x0 && $x - $reach_x < $x1 && $y + $reach_y > $y0 && $y - $reach_y < $y1} {
            return 0
        }
    }
    return 1
}

# Grid
# Points sit at the centres of equal cells of the core, with about the core's
# aspect ratio. The first grid that has room for the groups needed is taken.
set core [$block getCoreArea]
set core_w [expr {[$core xMax] - [$core xMin]}]
set core_h [expr {[$core yMax] - [$core yMin]}]
set reach_x [expr {$half_width + $clearance}]
set reach_y [expr {$half_height + $clearance}]
for {set columns 2} {$columns < 64} {incr columns} {
    set rows [expr {max(2, round($columns * double($core_h) / $core_w))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(($column + 0.5) * $core_w / $columns)}]
            set y [expr {[$core yMin] + round(($row + 0.5) * $core_h / $rows)}]
            if {[usable $x $y $keepouts $reach_x $reach_y]} {
                lappend points [list $row $column $x $y]
            }
        }
    }
    if {[llength $points] >= $needed} {
        break
    }
}
if {[llength $points] < $needed} {
    error "spare_cells: no grid has room for $needed groups"
}
puts "spare_cells: $needed groups needed, grid $columns x $rows at\
    [format %.1f [expr {double($core_w) / $columns / $micron}]] x\
    [format %.1f [expr {double($core_h) / $rows / $micron}]] um, [llength $points] groups"

# Clock and rows
set clock [[$block findBTerm clk] getNet]
if {$clock eq "NULL"} {
    error "spare_cells: port clk has no net"
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set tie_master(low) [$db findMaster sg13g2_tielo]
set tie_master(high) [$db findMaster sg13g2_tiehi]

proc place_row {insts x y core row_height site_width} {
    set width [tcl::mathop::+ {*}[lmap inst $insts {[$inst getMaster] getWidth}]]
    set x [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
    set index [expr {($y - [$core yMin]) / $row_height}]
    set y [expr {[$core yMin] + $index * $row_height}]
    foreach inst $insts {
        $inst setOrient [expr {$index % 2 ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

# Groups
# The gates and their tie cells are kept from every repair. The flip-flop is
# left free, because the clock tree builder stops on a flop it may not touch.
# Its clock is clk, so that it gets a leaf of that tree, and scan stitching
# puts it on a chain and its scan enable on scan_en. RESET_B is tied high
# rather than hung on the core reset, so the spare adds no load to the reset
# tree. A change that needs a reset flop wires RESET_B to a neighbour's reset net.
set added 0
foreach point $points {
    lassign $point row column x y
    set prefix "spare_${row}_${column}"
    set gates {}
    set pins(low) {}
    set pins(high) {}
    foreach {label master_name level} $group {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare_cells: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master "${prefix}_$label"]
        if {$level eq ""} {
            set flop $inst
            [$inst findITerm CLK] connect $clock
            lappend pins(low) [$inst findITerm D]
            lappend pins(high) [$inst findITerm RESET_B]
            continue
        }
        lappend gates $inst
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                lappend pins($level) [$inst findITerm [$mterm getName]]
            }
        }
    }

    # Tie cells, one for every eight inputs of a level
    set ties {}
    foreach level {low high} {
        set count [expr {int(ceil([llength $pins($level)] / double($fanout)))}]
        for {set index 0} {$index < $count} {incr index} {
            set tie [odb::dbInst_create $block $tie_master($level) "${prefix}_tie${level}_$index"]
            set net [odb::dbNet_create $block "${prefix}_${level}_$index"]
            [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
            foreach iterm [lrange $pins($level) [expr {$index * $fanout}] [expr {($index + 1) * $fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend ties $tie
        }
    }
    foreach inst [concat $gates $ties] {
        $inst setDoNotTouch 1
    }

    # Flip-flop and ties on the point's row, the gates on the row above
    place_row [concat [list $flop] $ties] $x $y $core $row_height $site_width
    place_row $gates $x [expr {$y + $row_height}] $core $row_height $site_width
    incr added [expr {[llength $gates] + [llength $ties] + 1}]
}
puts "spare_cells: $added cells added in [llength $points] groups"

# Supplies of the new cells
global_connect
