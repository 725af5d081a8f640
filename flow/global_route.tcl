# Global route: padding for the repairs' legalization, layers and their room
source [file join [file dirname [info script]] padding.tcl]

# Both modes for the repairs on global routes and the power recovery
source [file join [file dirname [info script]] modes.tcl]

# The rules' clock layers, signal range and blockages on the reserved tracks,
# then room by layer
# Metal2 carries most pin access and Metal3 the rest, so both keep more room
# for the detailed router; these settings are for the router alone and are
# set here, after placement.
source $::env(FASTROUTE_TCL)
source $::env(NLIC_CLOCK_LAYERS)
source $::env(PLATFORM_DIR)/reserved_tracks.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
