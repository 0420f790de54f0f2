# every flop becomes its muxed-D scan twin with the same name and nets. The
# database cannot swap masters whose pins differ, so each flop is rebuilt.
# The scan enable is joined here and the scan data input at stitching.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped [dict create]
foreach inst $flops {
  set old_master [[$inst getMaster] getName]
  set new_master [$db findMaster [dict get $scan_twin $old_master]]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  dict incr swapped "$old_master -> [$new_master getName]"
}

dict for {kind count} $swapped {
  puts "scan swap: $count $kind"
}
