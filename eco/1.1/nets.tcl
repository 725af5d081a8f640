# Names and wires of the nets that a layout change session edits

proc db_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# Pins of every net with the places of their cells, taken before the edits
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [pin_places $net]
        }
    }
    return $pins
}

proc pin_places {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    return [lsort $items]
}

# The nets whose pins changed or moved since net_pins lose their wires, so that
# the incremental global route and the detailed router route them again.
# Returns how many lost wires.
proc destroy_changed_wires {before} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [pin_places $net]} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
