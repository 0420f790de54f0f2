# picture of a placed level from its DEF, for plain OpenROAD without a GUI:
# QT_QPA_PLATFORM=offscreen LEVEL=tch_lane DEF=build/tch_lane/place.def IMAGE=out.png [IMAGE_WIDTH=2400] openroad -exit scripts/place_image.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file join [file dirname [info script]] ..]]
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {512x64 512x32 256x32} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${master}_c2_bm_bist.lef
}
if {$::env(LEVEL) eq "tch_top"} {
  read_lef $root/build/tch_lane/tch_lane.lef
}
read_def $::env(DEF)

# cells, macros and pins; the supply grid would hide them
set hidden {Nets/Power Nets/Ground Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE)
