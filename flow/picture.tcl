# Picture of a layout from its DEF
read_lef $::env(KIT)/lef/sg13g2_tech.lef
read_lef $::env(KIT)/lef/sg13g2_stdcell.lef
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid covers the whole core, so it is left out; a placement
# picture shows cells alone, a routed one the signal wires too.
gui::show {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    if {!$::env(PICTURE_ROUTES)} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
