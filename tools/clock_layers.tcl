# Clock nets above the leaves, held to Metal4 and Metal5

# The layer range of set_routing_layers -clock binds the global route's
# guides, but laypnr's detailed router chooses layers by slack and routed
# short clock nets inside the large gated groups on Metal2 and Metal3, which
# took release 4.0's first layout under the rule's 95%. set_net_routing holds
# each such net to the two layers in both routers; ways into pins may still
# leave them. A net is above the leaves when no register or SRAM clock pin is
# among its loads; a clock gate's clock pin does not count as one.
set block [ord::get_db_block]
set upper {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        lappend upper [$net getName]
    }
}
if {![llength $upper]} {
    error "clock layers: no clock net above the leaves"
}
set_net_routing -layers Metal4-Metal5 $upper
puts "clock layers: [llength $upper] clock nets above the leaves held to Metal4-Metal5"
