# stages behind the clock tree read the constraints with propagated clocks.
if {$stage ne "floorplan" && $previous ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# via resistance
# the platform's table gives each via a tenth of the resistance per cut that
# the kit's technology LEF gives, and the database keeps it for extraction
# as well, so the cut layers take the LEF's figures again, as sign-off's
# extraction does. The flow had read a long vector net at 2.1 kohm where
# sign-off read 3.5 kohm.
set lef [open $tech_lef]
set cut 0
set vias 0
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^END\s} $line]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    incr vias
  }
}
close $lef
if {$vias == 0} {
  error "no via resistance found in $tech_lef"
}

set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
set_dont_use $dont_use
# the functional constraints still time some scan paths that cannot be met,
# so setup repair goes on past them and closes the other ends
set_opt_config -close_reachable 1
