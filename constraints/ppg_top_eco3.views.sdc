set timing_views 1
source [file join [file dirname [info script]] ppg_top_eco3.func.sdc]
