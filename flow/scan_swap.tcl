source $::env(FLOW_DIR)/nets.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [net_of $::env(SCAN_ENABLE_NET)]
if {$scan_enable == "NULL"} {
  error "scan enable net $::env(SCAN_ENABLE_NET) not found"
}

# SCAN SWAP
# A scan flop has more pins than its plain twin, so the master cannot simply be
# swapped. A new instance takes over the connections and then the old one's
# name. Until the chains are stitched, each scan data pin reads its own flop.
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
