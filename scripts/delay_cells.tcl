# Hold buffers and delay cells of one saved stage, with the pins they sit between
if {![file readable $::env(CELLS_DB)]} {
    error "delay cells: $::env(CELLS_DB) is missing"
}
read_db $::env(CELLS_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc unescape {name} {
    string map {\\[ [ \\] ] \\/ /} $name
}

proc delay_cell {inst} {
    expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# Buffers and delay cells pass a hold chain through
proc passes {inst} {
    expr {[delay_cell $inst] || [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc pin_name {term} {
    return "[unescape [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc signal_terms {inst direction} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term getIoType] eq $direction} {
            lappend terms $term
        }
    }
    return $terms
}

# First pin ahead of the chain that is not a buffer or delay cell
proc source {inst} {
    set seen {}
    while {1} {
        set input [lindex [signal_terms $inst INPUT] 0]
        set net [$input getNet]
        if {$net eq "NULL"} {
            return "-\t-"
        }
        foreach port [$net getBTerms] {
            return "[unescape [$port getName]]\tport"
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            return "-\t-"
        }
        set inst [$driver getInst]
        if {![passes $inst] || [dict exists $seen [$inst getName]]} {
            return "[pin_name $driver]\t[[$inst getMaster] getName]"
        }
        dict set seen [$inst getName] 1
    }
}

# Pins behind the chain that are not buffers or delay cells
proc sinks {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach output [signal_terms $inst OUTPUT] {
            set net [$output getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach port [$net getBTerms] {
                lappend found "[unescape [$port getName]]@port"
            }
            foreach term [$net getITerms] {
                if {[$term getIoType] ne "INPUT"} {
                    continue
                }
                set load [$term getInst]
                if {[passes $load]} {
                    if {![dict exists $seen [$load getName]]} {
                        dict set seen [$load getName] 1
                        lappend queue $load
                    }
                } else {
                    lappend found "[pin_name $term]@[[$load getMaster] getName]"
                }
            }
        }
    }
    return $found
}

set out [open $::env(CELLS_OUT) w]
set count 0
foreach inst [$block getInsts] {
    if {![delay_cell $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $out [join [list [unescape [$inst getName]] [[$inst getMaster] getName] \
        [format %.1f [expr {$x / double($micron)}]] [format %.1f [expr {$y / double($micron)}]] \
        [source $inst] [join [sinks $inst] ,]] \t]
    incr count
}
close $out
puts "delay cells: $count in $::env(CELLS_DB)"
