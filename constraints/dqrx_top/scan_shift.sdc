# Top level, scan shift mode

set mode scan_shift
source [file join [file dirname [info script]] top.tcl]
