# flow settings that break the floorplan targets: the channels between the
# lanes are wider than 30 um and signal routing reaches TopMetal1.
# SETTINGS=tests/cases/check_floorplan_wide_channel.tcl must make
# scripts/check_floorplan.tcl fail on settings_channel and settings_layers.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set lane_channel 40.32
set signal_layers Metal2-TopMetal1
