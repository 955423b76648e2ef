# Hand-off parasitics of mrc

set odb_file build/flow/results/asap7/mrc/base/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules"}]
foreach input [list $odb_file $rules] {
  if {![file exists $input]} {
    error "handoff_spef: $input is missing"
  }
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/handoff"}]
file mkdir $out

read_db $odb_file

# The kit ships one set of extraction rules, so one extraction serves the three
# corners, and the corners differ in their Liberty only.
set spef $out/mrc_slow.spef
foreach corner {slow typical fast} {
  file delete $out/mrc_$corner.spef
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef

# A database without detailed routing extracts nothing and writes no file, with a warning only
if {![file exists $spef] || [file size $spef] == 0} {
  error "handoff_spef: no parasitics were extracted from $odb_file"
}
foreach corner {typical fast} {
  file copy $spef $out/mrc_$corner.spef
}
