# Clock tree: padding for the legalization that follows the tree
source [file join [file dirname [info script]] padding.tcl]
