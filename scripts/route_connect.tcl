# LEVEL=tch_lane ODB=build/tch_lane/route.odb OUT=build/physchk/tch_lane/route_connect.txt
# counts signal nets without wires, supply pins on no net and supply nets whose
# shapes fall apart, for scripts/ci_gate.py

proc fail {text} {
  puts "route_connect: $text"
  exit 1
}

foreach name {LEVEL ODB OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(ODB)]} {
  fail "$::env(ODB) cannot be read"
}
file delete -force $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(LEVEL)} {
  fail "$::env(ODB) holds [$block getName], not $::env(LEVEL)"
}

# signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# supply pins of every instance
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# supply nets in one piece
set broken {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name -error_file $::env(OUT).$name.rpt} ok] || !$ok} {
    lappend broken $name
  }
}

set out [open $::env(OUT) w]
puts $out "unrouted [llength $unrouted] [lrange $unrouted 0 9]"
puts $out "unconnected_supply [llength $floating] [lrange $floating 0 9]"
puts $out "broken_supply [llength $broken] $broken"
close $out
puts "route_connect: [llength $unrouted] unrouted nets, [llength $floating] supply pins on no net, [llength $broken] broken supply nets"
