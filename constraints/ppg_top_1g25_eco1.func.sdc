source [file join [file dirname [info script]] grades 1g25.tcl]
source [file join [file dirname [info script]] ppg_top_eco1.func.sdc]
