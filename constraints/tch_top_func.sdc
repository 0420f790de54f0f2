set mode func
source [file join [file dirname [info script]] tch_top_common.sdc]
