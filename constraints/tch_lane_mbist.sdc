set mode mbist
source [file join [file dirname [info script]] tch_lane_common.sdc]
