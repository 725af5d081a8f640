# Power grid: Metal1 rails, TopMetal1 stripes over the core, Metal5 straps over the SRAMs

set block [ord::get_db_block]
set tech [$block getTech]
set micron [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rail width, from the full-width box of a cell's supply pin
set cell [[ord::get_db] findMaster sg13g2_inv_1]
foreach box [[lindex [[$cell findMTerm VDD] getMPins] 0] getGeometry] {
    if {[$box getDX] == [$cell getWidth]} {
        set rail [expr {[$box getDY] / double($micron)}]
    }
}

# Core grid
# The stripes carry the block's pins. VDD and VSS alternate every 50.4 um, so
# each 236.8 um history SRAM lies under at least two stripes of each net, and
# the 16 um width gives TopMetal1 a density of 32%, over the kit's 25% minimum.
# The stripes run out to the die's edge. Over the core alone they end inside
# the TopVia1 pads on the outermost rails, which then stick out 0.12 um beyond
# them, under TopMetal1's minimum width.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 16 -pitch 100.8 -spacing 34.4 -offset 25.2 -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps 0.58 um wide, centred between two reserved tracks, which keeps
# the kit's 0.24 um spacing of wide Metal5 to both. The SRAMs sit on the 1.26 um
# period of the tracks, so one offset serves all of them. The straps cross the
# SRAMs' Metal4 supply pins and widen to the pad at each TopVia1.
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm VDDARRAY!] ne "NULL" && [$master getName] ni $srams} {
        lappend srams [$master getName]
    }
}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 0.58 -pitch 15.12 -spacing 6.98 -offset 2.52 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# Via stacks
# Each crossing of a rail or an SRAM strap with a TopMetal1 stripe of its net
# gets one single-cut via a layer, and one TopVia1 on a 0.62 um square Metal5
# pad centred on the rail. A square pad under 1 um long needs only the kit's
# 0.21 um spacing to a wire on a reserved track 0.63 um away, where a pad as
# long as the stripe is wide would need 0.24 um. The grid generator sizes its
# vias to the whole crossing, so the stacks are placed here.
proc single_cut_via {tech cut} {
    foreach via [$tech getVias] {
        set boxes [$via getBoxes]
        set cuts [lmap box $boxes {expr {[[$box getTechLayer] getName] eq $cut ? $box : [continue]}}]
        set metals [lmap box $boxes {expr {[[$box getTechLayer] getName] ne $cut ? $box : [continue]}}]
        if {[llength $cuts] == 1 && [llength $metals] == 2 && [lsearch -exact [lmap box $metals {expr {[$box getDX] == [$box getDY]}}] 0] < 0} {
            return $via
        }
    }
    error "pdn: no single-cut via with square pads on $cut"
}
set stack [lmap cut {Via1 Via2 Via3 Via4 TopVia1} {single_cut_via $tech $cut}]
set pad_via [lindex $stack end]
foreach box [$pad_via getBoxes] {
    if {[[$box getTechLayer] getName] eq "Metal5" && ([$box getDX] != 620 || [$box getDY] != 620)} {
        error "pdn: [$pad_via getName] has no 0.62 um Metal5 pad"
    }
}

proc shapes {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
                lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $found
}

# The generator's own stacks go, all but the straps' vias to the SRAM pins
set srams_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set over_sram 0
                foreach box $srams_boxes {
                    if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
                        set over_sram 1
                    }
                }
                if {[[$via getBottomLayer] getName] ne "Metal4" || !$over_sram} {
                    odb::dbSBox_destroy $sbox
                }
            } elseif {[[$sbox getTechLayer] getName] in {Metal2 Metal3 Metal4} || ([[$sbox getTechLayer] getName] eq "Metal5" && [$sbox getDY] != 580)} {
                odb::dbSBox_destroy $sbox
            }
        }
    }
}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    set stripes [shapes $net TopMetal1]
    set count 0
    foreach {layer vias} [list Metal1 $stack Metal5 [list $pad_via]] {
        foreach wire [shapes $net $layer] {
            lassign $wire x0 y0 x1 y1
            if {$x1 - $x0 <= $y1 - $y0} {
                continue
            }
            set y [expr {($y0 + $y1) / 2}]
            foreach stripe $stripes {
                lassign $stripe sx0 sy0 sx1 sy1
                set x [expr {($sx0 + $sx1) / 2}]
                if {$x < $x0 || $x > $x1 || $y < $sy0 || $y > $sy1} {
                    continue
                }
                foreach via $vias {
                    odb::dbSBox_create $swire $via $x $y STRIPE
                }
                incr count
            }
        }
    }
    puts "pdn: $name has $count via stacks to TopMetal1"
}

# The grid is complete: the flow's own call of the generator after this file
# finds no grid defined and lays nothing more.
pdngen -reset
