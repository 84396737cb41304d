set timing_views 1
source [file join [file dirname [info script]] ppg_lane_1g25_eco3.func.sdc]
