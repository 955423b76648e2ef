# Checks after detailed placement: legal placement, supplies, and constraints on
# the stitched netlist
set check_stage place

if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/check_placement.rpt} message]} {
  utl::error FLW 950 "illegal placement: $message"
}

source [file join [file dirname [info script]] check_supply.tcl]
source [file join [file dirname [info script]] check_constraints.tcl]

# Macros inside the core, on the manufacturing grid, fixed and apart
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 951 "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 952 "$name is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    utl::error FLW 953 "$name is not fixed"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      utl::error FLW 954 "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Macros: [llength $boxes] placed legally"
