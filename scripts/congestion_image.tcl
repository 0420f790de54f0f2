# picture of the top's congested gcell edges over its placement, for plain
# OpenROAD without a GUI: QT_QPA_PLATFORM=offscreen DEF=build/tch_top/recover.def
# REPORT=build/tch_top/route_congestion.rpt IMAGE=out.png [IMAGE_WIDTH=2400] openroad -exit scripts/congestion_image.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file join [file dirname [info script]] ..]]
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {512x64 512x32 256x32} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${master}_c2_bm_bist.lef
}
read_lef $root/build/tch_lane/tch_lane.lef
read_def $::env(DEF)

# each congested gcell is drawn as a TopMetal2 shape of a net of its own,
# since the image carries no marker or ruler without a GUI. Shapes of a
# few pixels are left out of the image, so each is drawn at least 20 um wide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set net [odb::dbNet_create $block congestion]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
set file [open $::env(REPORT)]
set count 0
while {[gets $file line] >= 0} {
  if {[regexp {bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)} $line -> x1 y1 x2 y2]} {
    set grow [expr {max(0.0, (20.0 - ($x2 - $x1)) / 2.0)}]
    set box [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    odb::dbSBox_create $wire $layer {*}[lmap value $box {expr {round($value * $dbu)}}] NONE
    incr count
  }
}
close $file
puts "congestion: $count gcells drawn"

set hidden {Nets/Power Nets/Ground Layers/Metal5 Layers/TopMetal1}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE)
