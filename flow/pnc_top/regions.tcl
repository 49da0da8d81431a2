set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set part_height [ord::dbu_to_microns [[[ord::get_db] findMaster pnc_part] getHeight]]
set stripe_bottom [expr {2 * $part_height + 2 * $::env(CHANNEL)}]
set stripe_top [expr {$stripe_bottom + $::env(STRIPE_HEIGHT)}]

# STRIPE REGIONS
# Registers are gathered by their instance path. The west end takes APB, the configuration's APB side,
# the crossings, the status counters, the reset synchronizers and the stream control beside their
# pins. The middle takes the gather bank, both Wiener passes, the history between its register files,
# the return and the active configuration, which feeds the coefficient products. The east end takes
# the output control beside dout_valid and dout_frame. The west end is 30.24 um wide and the east end
# 17.28 um, so the middle takes what the die's width leaves.
set east_from [expr {$die_width - 17.28}]
set plans [dict create \
  west [list 0.0 30.24 {u_apb.* u_config.hold* u_config.request* u_config.acknowledge* u_config.fetch* u_config.automatic_pending* u_config.u_request_sync.* u_config.u_acknowledge_sync.* u_config.u_fetch_sync.* u_config.u_hold_gate.* u_status.* u_reset.* u_stream.*}] \
  middle [list 30.24 $east_from {u_gather.* u_frequency.* u_history.* u_time.* u_pass.* u_return.* u_config.active* u_config.u_active_gate.*}] \
  east [list $east_from $die_width {u_output.*}]]

set owner [dict create]
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set found ""
  dict for {name plan} $plans {
    foreach pattern [lindex $plan 2] {
      if {[string match $pattern [$inst getName]]} {
        set found $name
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    lappend free $inst
  } else {
    dict set owner $inst $found
  }
}

# LOGIC BETWEEN REGISTERS
# The placer keeps cells that belong to no region out of every region, so the logic joins the region
# that most of its neighbours belong to, a few levels out from the registers. Clock, reset and other
# wide nets do not count as neighbours.
for {set level 0} {$level < 6} {incr level} {
  set joined {}
  set still_free {}
  foreach inst $free {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $owner $neighbour]} {
          dict incr votes [dict get $owner $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still_free $inst
    } else {
      lappend joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  foreach {inst name} $joined {
    dict set owner $inst $name
  }
  set free $still_free
}

dict for {name plan} $plans {
  lassign $plan from to
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $from] [ord::microns_to_dbu $stripe_bottom] \
    [ord::microns_to_dbu $to] [ord::microns_to_dbu $stripe_top]
  dict set groups $name [odb::dbGroup_create $region $name]
}
set members [dict create west 0 middle 0 east 0]
dict for {inst name} $owner {
  [dict get $groups $name] addInst $inst
  dict incr members $name
}
dict for {name count} $members {
  utl::info FLW 60 "Region $name holds $count instances."
}
utl::info FLW 61 "Instances left to the placer outside the regions: [llength $free]"
