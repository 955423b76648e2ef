# Bad inputs for scripts/clock_figures.tcl: a copy of the final database in which
# one cell of lane 0's capture stands at the west edge, far from its lane's pins.
# MOVE=valid (default) moves the capture flop of mon_valid0; MOVE=gate moves the
# lane's data gate, so that its 16 data flops see the gate's long wires (design
# review I2: the figures must time the data flops behind the gate, not the gate).
set source_odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/results/asap7/mrc/base/6_final.odb"}]
set move [expr {[info exists ::env(MOVE)] ? $::env(MOVE) : "valid"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/clock_bad.odb"}]
switch -- $move {
  valid { set pattern {g_sub\\\[0\\\].u_capture.capture_valid*} }
  gate { set pattern {g_sub\\\[0\\\].u_capture.u_capture_gate.u_icg} }
  default {
    puts "MOVE is $move, expected valid or gate"
    exit 1
  }
}
read_db $source_odb
set block [ord::get_db_block]

set moved ""
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  puts "no $move cell of lane 0's capture in $source_odb"
  exit 1
}
set core [$block getCoreArea]
lassign [$moved getLocation] x y
$moved setLocation [expr {[$core xMin] + 2000}] $y
puts "moved [$moved getName] from x $x to [expr {[$core xMin] + 2000}]"
write_db $out
