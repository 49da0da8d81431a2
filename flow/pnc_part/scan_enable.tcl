# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate 310 ps before the end of the cycle in function (523 ps
# into 833 ps at the 1.2 GHz grade), and the scan enable's setup is 82 ps at SS. It gets a tree of its
# own, all SLVT, below the port buffer: a trunk buffer in the middle of the core, a branch buffer for
# each group of at most 14 leaves and a leaf buffer for each cluster of at most 32 enables. The clock
# gates sit high in the clock tree and see their edge earliest, so their enables hang on leaves of their
# own, straight from the port buffer.
set block [ord::get_db_block]
set database [ord::get_db]
set leaf_master [$database findMaster BUFx4f_ASAP7_75t_SL]
set branch_master [$database findMaster BUFx12f_ASAP7_75t_SL]
set trunk_master [$database findMaster BUFx16f_ASAP7_75t_SL]
set leaf_size 32

# ROOT
# The port buffer stays and becomes the root. Buffers and inverter pairs below it are taken out.
set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set root_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

set enables {}
set stale {}
set pending [list [list $root_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master_name -> kind]} {
      lappend stale $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
    } elseif {$inverted || [[$iterm getMTerm] getName] ne "SE"} {
      utl::error FLW 44 "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ($master_name), which is no scan enable."
    } else {
      lappend enables $iterm
    }
  }
}
set stale_nets {}
foreach inst $stale {
  lappend stale_nets [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
}
foreach iterm $enables {
  $iterm disconnect
}
foreach net [lsort -unique $stale_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# LEAF CLUSTERS
# Bins of 8.64 um are split in halves across their longer side until each holds at most 32 enables.
source $::env(FLOW_ROOT)/../common/buffer_tree.tcl

set bin [ord::microns_to_dbu 8.64]
set bins [dict create]
set gates {}
foreach iterm $enables {
  set member [pin_place $iterm]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $member
    continue
  }
  dict lappend bins "[expr {[lindex $member 1] / $bin}],[expr {[lindex $member 2] / $bin}]" $member
}
set clusters {}
dict for {key members} $bins {
  lappend clusters {*}[split_cluster $members $leaf_size]
}

# TRUNK AND BRANCHES
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk [add_buffer $block $trunk_master scan_enable_trunk $middle_x $middle_y $root_net {}]
set trunk_net [[$trunk findITerm Y] getNet]

# Leaves are split into groups of at most 14 across the longer side, as the enables were.
set entries {}
foreach members $clusters {
  lassign [centre $members] x y
  lappend entries [list $members $x $y]
}
set groups [split_cluster $entries 14]

set leaves 0
foreach members [split_cluster $gates 8] {
  lassign [centre $members] x y
  add_buffer $block $leaf_master scan_enable_leaf_$leaves $x $y $root_net $members
  incr leaves
}

set branches 0
foreach entries $groups {
  lassign [centre $entries] x y
  set branch [add_buffer $block $branch_master scan_enable_branch_$branches $x $y $trunk_net {}]
  set branch_net [[$branch findITerm Y] getNet]
  incr branches
  foreach entry $entries {
    lassign $entry members x y
    add_buffer $block $leaf_master scan_enable_leaf_$leaves $x $y $branch_net $members
    incr leaves
  }
}

# The leaf nets are kept, so that later repair may size and buffer the levels above but never spreads
# a cluster's enables over new nets.
foreach net [$block getNets] {
  if {[string match scan_enable_leaf_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set largest [tcl::mathfunc::max {*}[lmap members $clusters {llength $members}]]
utl::info FLW 43 "scan_en tree: [llength $enables] enables ([llength $gates] at clock gates), $leaves leaf buffers (at most $largest enables each), $branches branch buffers, one trunk."
