# route guides of a placed level, for scripts/channel_tracks.py (make
# channel-guides), with LEVEL, ODB and GUIDES from the environment
set stage guides
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(ODB)

# the route stage's layers, adjustments and lane antenna diodes
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}
global_route -allow_congestion -verbose -critical_nets_percentage 0 -guide_file $::env(GUIDES) \
  -congestion_report_file [file rootname $::env(GUIDES)]_congestion.rpt
