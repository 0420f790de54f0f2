# the route stage's first global route alone, on the recovered database,
# with the router's per-layer table in the log (make route-trial)
set stage trial
set previous recover
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/load.tcl
set out $::env(OUT)
file mkdir $out
set build_dir $out

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
write_def $out/global_route.def
