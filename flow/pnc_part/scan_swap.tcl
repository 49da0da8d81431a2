# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and flavour, with its enable on scan_en. Both give QN,
# so the function stays. Until the chains are stitched after placement, each SI reads its own QN, which
# stands for the short hop to a neighbour on the chain.
set block [ord::get_db_block]
set database [ord::get_db]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  utl::error FLW 10 "No scan_en net to drive the scan enables."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "No scan twin for $master_name."
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable
  if {![dict exists $connections QN]} {
    set own [odb::dbNet_create $block "${name}_scan_loop"]
    [$scan_inst findITerm QN] connect $own
    dict set connections QN $own
  }
  [$scan_inst findITerm SI] connect [dict get $connections QN]
  incr swapped
}
puts "Scan flops swapped: $swapped"
