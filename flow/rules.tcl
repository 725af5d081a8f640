# Yield rules, applied to the run-time copy of the kit

set kit $::env(PLATFORM_DIR)
foreach installed [list $::env(FLOW_HOME) $::env(PDK_ROOT)] {
    if {[string first [file normalize $installed] [file normalize $kit]] == 0} {
        error "rules: $kit is the installed kit; the rules edit only a run-time copy"
    }
}

# Padding
# One site each side of every cell with five or more signal pins. The placer
# keeps padding only in its own session, so every stage that places or
# legalizes cells sources this file again.
source [file join [file dirname [info script]] padding.tcl]

# Reserved Metal5 tracks
# Our tracks are the kit's 0.42 um pitch offset 0.21 um from the row
# boundaries, so each rail lies midway between two of them. The track 0.63 um
# either side of a rail, every third one, is the chip's: the router gets only
# the other two of each three. The rows repeat every nine tracks, so the
# pattern is two grids of pitch 1.26 um taken from the first row.
set tracks [expr {[info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne "" ? $::env(MAKE_TRACKS) : "$kit/make_tracks.tcl"}]
set begin "# rules: Metal5 without the reserved tracks"
set end "# rules: end"
set kept {}
set skip 0
set file [open $tracks]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
    if {$line eq $begin} {
        set skip 1
    }
    if {!$skip} {
        lappend kept $line
    }
    if {$line eq $end} {
        set skip 0
    }
}
close $file
set file [open $tracks w]
puts $file [join $kept "\n"]
puts $file $begin
puts $file {set block [ord::get_db_block]
set layer [[$block getTech] findLayer Metal5]
set old [$block findTrackGrid $layer]
set columns {}
if {$old ne "NULL"} {
    for {set i 0} {$i < [$old getNumGridPatternsX]} {incr i} {
        lappend columns [$old getGridPatternX $i]
    }
    odb::dbTrackGrid_destroy $old
}
set grid [odb::dbTrackGrid_create $block $layer]
foreach pattern $columns {
    $grid addGridPatternX {*}$pattern
}
set die [$block getDieArea]
set period [expr {3 * [$layer getPitch]}]
set base [expr {[[lindex [$block getRows] 0] getOrigin] ne "" ? [lindex [[lindex [$block getRows] 0] getOrigin] 1] : 0}]
foreach offset {0.21 1.05} {
    set first [expr {$base + round($offset * [$block getDbUnitsPerMicron])}]
    set first [expr {$first - ($first - [$die yMin]) / $period * $period}]
    set count [expr {([$die yMax] - $first) / $period + 1}]
    $grid addGridPatternY $first $count $period
}}
puts $file $end
close $file
puts "rules: Metal5 tracks without the reserved ones written to $tracks"

# Blockages on the reserved tracks
# The router's tracks keep its east-west wires off the reserved ones, but not
# its short north-south jogs, which cross them. A Metal5 blockage as wide as a
# chip wire (0.20 um) on every reserved track makes the router keep its
# spacing from each; the tracks either side, 0.42 um away, stay usable. The
# power grid is laid before they are made, and the final DEF is written
# without them. The global route stage sources this file.
set blockages "$kit/reserved_tracks.tcl"
set file [open $blockages w]
puts $file {set block [ord::get_db_block]
set layer [[$block getTech] findLayer Metal5]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set period [expr {3 * [$layer getPitch]}]
set half [expr {round(0.10 * $micron)}]
set base [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set first [expr {$base + round(0.63 * $micron)}]
set first [expr {$first - ($first - [$die yMin]) / $period * $period}]
set count 0
for {set y $first} {$y + $half <= [$die yMax]} {incr y $period} {
    odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
    incr count
}
puts "rules: $count Metal5 blockages on the reserved tracks"}
close $file
puts "rules: blockages on the reserved tracks written to $blockages"

# Clock layers
# The router holds every clock net that reaches no register or macro clock pin,
# the nets above the leaf buffers, to this range; the leaf nets route as
# signals.
set routing [expr {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne "" ? $::env(FASTROUTE_TCL) : "$kit/fastroute.tcl"}]
set file [open $routing]
set kept [lsearch -all -inline -not -exact [split [string trimright [read $file] "\n"] "\n"] "set_routing_layers -clock Metal4-Metal5"]
close $file
set file [open $routing w]
puts $file [join [concat $kept [list "set_routing_layers -clock Metal4-Metal5"]] "\n"]
close $file
puts "rules: clock nets above the leaves held to Metal4-Metal5 in $routing"
