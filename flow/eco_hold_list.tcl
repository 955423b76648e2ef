# Scan inputs short of hold on the routed wires, one corner and mode a session
#   ODB=... LIB_FILES="..." CORNER=fast|slow MODE=func|shift SPEF=... OUT=... MARGIN=ps
#   openroad -exit -no_init eco_hold_list.tcl
# The timer is given one corner's Liberty only: with two corners in one session the
# fast corner's hold read up to 18 ps better than sign-off's on the same wires.
# SPEF is the routed database's extraction; it is made here when the file is not
# there yet, since the extraction does not depend on the corner. OUT gets one line
# per scan input whose worst path has less than MARGIN of hold slack: "pin slack".
# Other endpoints under the margin are printed and left. The lane inputs, which
# have their own matched delays, are data inputs and never listed.

foreach name {ODB LIB_FILES CORNER MODE SPEF OUT MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_hold_list: $name is not set"
  }
}
foreach file [concat $::env(ODB) $::env(LIB_FILES) constraints/$::env(MODE).sdc] {
  if {![file exists $file]} {
    error "eco_hold_list: $file is missing"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc

if {![file exists $::env(SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF).[pid]
  file rename -force $::env(SPEF).[pid] $::env(SPEF)
}
# the timer sees the extraction only once it is read back
read_spef $::env(SPEF)

set margin $::env(MARGIN)
set out [open $::env(OUT).[pid] w]
set listed 0
set others 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $endpoint lib_pin_name] ne "SI"} {
    incr others
    puts [format "eco_hold_list: %s %s hold %.1f ps at %s, not a scan input, left" \
      $::env(CORNER) $::env(MODE) $slack [get_full_name $endpoint]]
    continue
  }
  puts $out [format "%s %.2f" [get_full_name $endpoint] $slack]
  incr listed
}
close $out
file rename -force $::env(OUT).[pid] $::env(OUT)
puts [format "eco_hold_list: %s %s: worst hold %.1f ps, %d scan inputs under %s ps listed, %d other endpoints left" \
  $::env(CORNER) $::env(MODE) [sta::worst_slack -min] $listed $margin $others]
