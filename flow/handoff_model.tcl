# Hand-off timing model of mrc at one corner and mode
# One session serves one corner, because with several corners loaded the fast
# model gets the slow corner's clock-to-output and hides hold misses at the top.
# The writer's raw output goes to RAW; scripts/handoff_model_arcs.py then adds the
# update lane arcs that the writer cannot make.

foreach name {CORNER MODE LIB_FILES RAW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_model: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set odb_file build/flow/results/asap7/mrc/base/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/handoff"}]
set spef $out/mrc_$corner.spef
foreach input [concat $odb_file $spef constraints/$mode.sdc $::env(LIB_FILES)] {
  if {![file exists $input]} {
    error "handoff_model: $input is missing"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file

# Port constraints left out
# write_timing_model sets its own delays on the ports and drops their loads, and it
# counts a port's driving cell into every arc, so these commands are skipped while
# the mode's SDC is read.
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
  rename $command ::handoff_$command
  proc $command {args} {}
}

# upd_clk on upd_clk0 too
# The writer relates an output only to a clock that is defined on a port. upd_clk is
# therefore also defined on the port upd_clk0, and the forwarded clocks upd_clk0 to
# upd_clk3 are left out, so every update lane path comes out against upd_clk0.
rename create_generated_clock ::handoff_create_generated_clock
proc create_generated_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  if {[regexp {^upd_clk[0-9]+$} $name]} {
    return
  }
  if {$name eq "upd_clk"} {
    lset args end [concat [lindex $args end] [get_ports upd_clk0]]
  }
  uplevel 1 [list ::handoff_create_generated_clock {*}$args]
}

unset -nocomplain ::env(MRC_SCAN_EN_FREE)
set ::clock_tree_built 1
source constraints/$mode.sdc

# Ports under case analysis get no arc at all. scan_en (held in both modes) and the
# resets (held high in shift) are left free here, so that the top can time them.
unset_case_analysis [get_ports scan_en]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {core_rst_n mon_rst_n*}]
}

# Parasitics last, since a load changed after read_spef is timed wrongly
read_spef $spef

# Worst paths for the log, then the model
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
file mkdir [file dirname $::env(RAW)]
write_timing_model -library_name mrc_${mode}_$corner -cell_name mrc $::env(RAW)
