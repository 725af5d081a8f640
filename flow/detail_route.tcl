# Detailed route: padding for the antenna repair's diodes, and the clock nets
# above the leaves held to the rules' layers
source [file join [file dirname [info script]] padding.tcl]
source $::env(NLIC_CLOCK_LAYERS)
