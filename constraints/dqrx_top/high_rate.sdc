# Top level, high rate mode

set mode high_rate
source [file join [file dirname [info script]] top.tcl]
