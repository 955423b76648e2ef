# Figures of one flow stage at one corner: func-mode slack, area, routing counts.
# Run by make stage-figures with STAGE, CORNER, RESULTS, LOGS, REPORTS and the
# corner's Liberty files set. Parasitics are those the stage has: placement
# estimates, global routes, or extraction of the routed wires.

set stage $::env(STAGE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(RESULTS)/$stage.odb
if {![file exists $database]} {
  puts "ERROR: $database is missing"
  exit 1
}

source $platform/liberty_suppressions.tcl
set lib_variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
foreach lib $::env($lib_variable) {
  read_liberty $lib
}
read_db $database
source $platform/setRC.tcl

# Clocks are propagated once the tree is built
set ::clock_tree_built [string match {[456]_*} $stage]
read_sdc constraints/func.sdc

if {[string match 3_* $stage] || [string match 4_* $stage]} {
  set parasitics placement
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  set parasitics "global routes"
  if {[catch {estimate_parasitics -global_routing}]} {
    set parasitics "placement (no global routes stored)"
    estimate_parasitics -placement
  }
} elseif {[file exists $::env(RESULTS)/$stage.spef]} {
  # The flow's own extraction of the final layout
  set parasitics "$stage.spef"
  read_spef $::env(RESULTS)/$stage.spef
} else {
  set parasitics extracted
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # The timer sees the extraction only once it is read back as SPEF
  set spef_copy [file join [pwd] build figures [pid].spef]
  file mkdir [file dirname $spef_copy]
  write_spef $spef_copy
  read_spef $spef_copy
  file delete $spef_copy
}

set figures [dict create]
dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max]]
dict set figures setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
dict set figures hold_wns_ps [format %.1f [sta::worst_slack -min]]
dict set figures hold_tns_ps [format %.1f [sta::total_negative_slack -min]]

# Clock-gating setup at the unit gates, whose enables face an early clock
set unit_enables [get_pins -hierarchical *.u_icg/ENA]
if {[llength $unit_enables] == 0} {
  puts "ERROR: no unit gate enables found"
  exit 1
}
set worst_enable ""
foreach path [find_timing_paths -path_delay max -to $unit_enables -group_path_count 1000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst_enable eq "" || $slack < $worst_enable} {
    set worst_enable $slack
  }
}
dict set figures unit_gate_setup_ps [expr {$worst_enable eq "" ? "untimed" : [format %.1f $worst_enable]}]

# Area of standard cells, without fill and taps, and the core utilization
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
dict set figures cells $cells
dict set figures cell_area_um2 [format %.0f $cell_area]
dict set figures utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Global-route overflow from the router's last congestion line
if {[string match 5_* $stage] || [string match 6_* $stage]} {
  set log $::env(LOGS)/5_1_grt.log
  set overflow missing
  if {[file exists $log]} {
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> hor ver total]} {
        set overflow $total
      }
    }
    close $stream
  }
  dict set figures grt_overflow $overflow
}

# Router markers left after detailed routing
if {[string match 5_route $stage] || [string match 6_* $stage]} {
  set report $::env(REPORTS)/5_route_drc.rpt
  set markers missing
  if {[file exists $report]} {
    set stream [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  dict set figures drc_markers $markers
}

puts "Parasitics: $parasitics"
dict for {name value} $figures {
  puts "FIGURE $stage $corner $name $value"
}
