# Copies a top database and, where the net of PIN has no wire (no detailed
# routing), gives it a short wire on the layer of its slice pin, so that sign-off's extraction runs. Every
# other net then has no parasitics, and only pin loads and the SDC's set_load
# count: enough to judge a slice pin's slew under a bad load, not the layout.
#
# usage: openroad -exit one_wire.tcl  with IN_DB, OUT_DB, PIN (instance/pin)
read_db $::env(IN_DB)
set block [ord::get_db_block]
lassign [split $::env(PIN) /] inst_name pin_name
set inst [$block findInst $inst_name]
if {$inst == "NULL"} { error "no instance $inst_name" }
set iterm [$inst findITerm $pin_name]
if {$iterm == "NULL"} { error "no pin $::env(PIN)" }
set net [$iterm getNet]
set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
set box [$iterm getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
if {[$layer getDirection] == "HORIZONTAL"} {
  set x2 [expr {$x - 2000}]; set y2 $y
} else {
  set x2 $x; set y2 [expr {$y - 2000}]
}
if {[$net getWire] != "NULL"} {
  puts "one wire: [$net getName] is routed already; database copied unchanged"
  write_db $::env(OUT_DB)
  return
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer "ROUTED"
$encoder addPoint $x $y
$encoder addPoint $x2 $y2
$encoder end
puts "one wire: [$net getName] on [$layer getName] from ($x $y) to ($x2 $y2)"
write_db $::env(OUT_DB)
