set mode shift
source [file join [file dirname [info script]] tch_lane_common.sdc]
