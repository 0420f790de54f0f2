set stage route
set previous recover
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/load.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)
