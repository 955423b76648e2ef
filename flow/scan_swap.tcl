# Scan flop swap of mrc, before the core is sized, so that the outline counts the
# scan flops. Chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Every clock gate's test enable on scan_en, including the gates that synthesis
# inferred with the test enable tied low
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne "NULL" && [[$enable getNet] getName] eq [$scan_en getName]} {
    continue
  }
  $enable disconnect
  $enable connect $scan_en
  incr gates
}
puts "Scan: $gates clock gate test enables moved to scan_en"

# Swap DFFHQN for SDFH and DFFLQN for SDFL, same drive and flavour. The divider is
# not scanned, because it keeps running in shift. The reset synchronizers use a flop
# with asynchronous clear, which has no scan twin.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_divider.* $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "no scan flop for $master"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_en
  # Until the chains are stitched, each flop shifts its own output
  [$scan findITerm SI] connect $output
  incr swapped
}
puts "Scan: $swapped flops swapped, $kept divider flops kept"

# Ties that drove only the gates' test enables, and their nets
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
