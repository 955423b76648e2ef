# Bad input for scripts/clock_figures.tcl: a copy of the final database in which
# the capture flop of mon_valid0 stands at the west edge, far from its lane's pins
set source_odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/results/asap7/mrc/base/6_final.odb"}]
read_db $source_odb
set block [ord::get_db_block]

set moved ""
foreach inst [$block getInsts] {
  if {[string match {g_sub\\\[0\\\].u_capture.capture_valid*} [$inst getName]]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  puts "no capture flop for mon_valid0 in $source_odb"
  exit 1
}
set core [$block getCoreArea]
lassign [$moved getLocation] x y
$moved setLocation [expr {[$core xMin] + 2000}] $y
puts "moved [$moved getName] from x $x to [expr {[$core xMin] + 2000}]"
write_db build/checks/clock_bad.odb
