# Top level, low rate mode

set mode low_rate
source [file join [file dirname [info script]] top.tcl]
