# abstract and timing views of a hardened level, from the database of STAGE,
# one corner a session: LEVEL=tch_lane STAGE=finish CORNER=slow
set stage views
set previous $::env(STAGE)
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] settings.tcl]

# the views carry no port driver, so that the clock port's driving cell is
# not counted into every arc of the model and the top's own drivers count once
set timing_views 1
source $flow_dir/load.tcl
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
} else {
  set view_dir $build_dir
}

switch $previous {
  floorplan - place - cts {
    estimate_parasitics -placement
  }
  default {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  }
}
write_timing_model -corner $::env(CORNER) -library_name ${level}_$::env(CORNER) -cell_name $level \
  $view_dir/${level}_$::env(CORNER).lib

# abstract
# the top routes up to Metal5 and may cross a lane only there, so Metal1 to
# Metal4 and their cuts are closed over the whole lane, while Metal5 and
# TopMetal1 keep the lane's own shapes (the SRAM straps, the via pads under
# the TopMetal1 straps and the straps themselves), each grown by its layer's
# spacing to a wide wire. The abstract is written unbloated and its
# obstructions are rewritten here. It is declared mirrorable, since the
# lanes east of the command column are placed mirrored.
proc rewrite_obstructions {path closed open} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  # shapes of the open layers from the written obstructions
  set shapes [dict create]
  set head {}
  set tail {}
  set part head
  set layer ""
  foreach line $lines {
    switch $part {
      head {
        if {[string trim $line] eq "OBS"} {
          set part obs
        } elseif {[regexp {^\s*SYMMETRY\s} $line]} {
          continue
        } elseif {[regexp {^(\s*ANTENNAGATEAREA\s+\S+)\s+LAYER\s+\S+\s*;} $line -> gate]} {
          # A pin's gate area is given for every layer. Tied to the layer on
          # which the level's own wire reaches the gate, the layout's check
          # left a top wire on a lower layer unjudged, and sign-off's
          # antenna check, which counts the gate on every layer, read
          # u_lane1/fifo_ptr[2] at 270 on Metal3 against 200.
          lappend head "$gate ;"
        } else {
          lappend head $line
          if {[regexp {^\s*SIZE\s} $line]} {
            lappend head "  SYMMETRY X Y ;"
          }
        }
      }
      obs {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
          continue
        }
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
          if {$layer in $open} {
            dict lappend shapes $layer [list $x1 $y1 $x2 $y2]
          }
          continue
        }
        if {[string trim $line] eq "END"} {
          set part tail
        }
      }
      tail {
        lappend tail $line
      }
    }
  }
  if {$part ne "tail"} {
    error "no obstructions found in $path"
  }

  set obstruction {"  OBS"}
  foreach name $closed {
    lappend obstruction "    LAYER $name ;" "     RECT  [join $die_box { }] ;"
  }
  lassign $die_box die_lx die_ly die_ux die_uy
  foreach name $open {
    if {![dict exists $shapes $name]} {
      continue
    }
    set tech_layer [$tech findLayer $name]
    lappend obstruction "    LAYER $name ;"
    foreach box [dict get $shapes $name] {
      lassign $box x1 y1 x2 y2
      set width [expr {round(min($x2 - $x1, $y2 - $y1) * $dbu)}]
      set length [expr {round(max($x2 - $x1, $y2 - $y1) * $dbu)}]
      set grow [expr {max([$tech_layer getSpacing], [$tech_layer getSpacing $width $length]) / double($dbu)}]
      set x1 [expr {max($die_lx, $x1 - $grow)}]
      set y1 [expr {max($die_ly, $y1 - $grow)}]
      set x2 [expr {min($die_ux, $x2 + $grow)}]
      set y2 [expr {min($die_uy, $y2 + $grow)}]
      lappend obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2]
    }
  }
  lappend obstruction "  END"

  set file [open $path w]
  puts $file [join [concat $head $obstruction $tail] "\n"]
  close $file
}

# The top is closed in the same way up to Metal5, its highest signal layer,
# and keeps its TopMetal1 and TopMetal2 supply shapes.
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_factor 0 $view_dir/$level.lef
  if {$level eq "tch_top"} {
    rewrite_obstructions $view_dir/$level.lef \
      {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5} {TopMetal1 TopMetal2}
  } else {
    rewrite_obstructions $view_dir/$level.lef \
      {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4} {Metal5 TopMetal1}
  }
}
