# Hand-off abstract and netlist of mrc

set odb_file build/flow/results/asap7/mrc/base/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
if {![file exists $odb_file]} {
  error "handoff: database $odb_file is missing"
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/handoff"}]
file mkdir $out

read_db $odb_file

# Abstract
# Every layer that the block uses, up to the M9 grid, is blocked over the whole
# outline, so the top reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $out/mrc.lef

# Netlist without taps, fill and decaps
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mrc.v
