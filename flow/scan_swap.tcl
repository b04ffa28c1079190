# Every flop of the netlist becomes the scan flop of the same drive. The cells
# differ in their pins, so each flop is rebuilt: a new instance takes over the
# connections, the old one is deleted and the new one takes its name. Until the
# chains are stitched, each scan data pin reads the flop's own output.
source $::env(FLOW_DIR)/nets.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [net_of $::env(SCAN_ENABLE_NET)]
if {$scan_enable == "NULL"} {
  error "scan enable net $::env(SCAN_ENABLE_NET) not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_([12])$} $master_name -> only_q drive]} {
    continue
  }
  set scan_master [$db findMaster "sg13g2_sdfrbp${only_q}_${drive}"]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set q_net [[$scan_inst findITerm Q] getNet]
  if {$q_net == "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_inst findITerm Q] connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan swap: $swapped flops replaced"
