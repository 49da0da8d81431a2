# BUFFER TREE PROCEDURES
proc pin_place {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

proc split_cluster {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_cluster [lrange $sorted $half end] $limit]]
}

proc centre {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set count [llength $members]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The buffer is named after its output net, with _buffer behind.
proc add_buffer {block master name x y input members} {
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output
  foreach member $members {
    [lindex $member 0] connect $output
  }
  return $inst
}
