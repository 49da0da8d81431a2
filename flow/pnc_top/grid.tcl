# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set part_height [ord::dbu_to_microns [[[ord::get_db] findMaster pnc_part] getHeight]]
set side $::env(SIDE_MARGIN)

# SIGNAL CORRIDORS
# The outer partitions reach the stripe on M7 over the inner ones, in two corridors over the first and
# last macro columns, where the partition draws little current. M7 blockages keep the straps out of
# them while the grid is drawn, and are taken away afterwards so that the router can use the space.
set channel [open $::env(PART_VIEWS)/pnc_part_columns.txt]
set columns [read $channel]
close $channel
set corridor_bottom [expr {$part_height + $::env(CHANNEL)}]
set corridor_top [expr {$die_height - $part_height - $::env(CHANNEL)}]
set m7 [$tech findLayer M7]
foreach column [list [lindex $columns 0] [lindex $columns end]] {
  lassign $column from to
  odb::dbObstruction_create $block $m7 \
    [ord::microns_to_dbu [expr {$side + $from}]] [ord::microns_to_dbu $corridor_bottom] \
    [ord::microns_to_dbu [expr {$side + $to}]] [ord::microns_to_dbu $corridor_top]
}

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(GRID_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(GRID_M5_PITCH) -offset $::env(GRID_M5_OFFSET)
add_pdn_stripe -grid top -layer M6 -width $::env(GRID_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(GRID_M6_PITCH) -offset $::env(GRID_M6_OFFSET)

# M7 counts its offset from the partitions' west edge.
set m7_pitch $::env(GRID_M7_PITCH)
set m7_width $::env(GRID_M7_WIDTH)
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$side + $::env(GRID_M7_OFFSET)}]

set m8_pitch $::env(GRID_M8_PITCH)
set m8_width $::env(GRID_M8_WIDTH)
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset $::env(GRID_M8_OFFSET)

# M9 fills the bands between the bump columns and leaves each column to its pads, which alternate
# between the rails along the column. A band keeps the 1 um from the pads that wide metal needs.
set bump_pitch $::env(BUMP_PITCH)
set pad_half [expr {$::env(BUMP_PAD) / 2.0}]
set m9_pitch $::env(GRID_M9_PITCH)
set m9_width $::env(GRID_M9_WIDTH)
set m9_pair [expr {$m9_pitch / 2.0 + $m9_width}]
set first_column [expr {$die_width / 2.0 - ($::env(BUMP_COLUMNS) - 1) * $bump_pitch / 2.0}]
set bands {}
set left 0.0
for {set column 0} {$column < $::env(BUMP_COLUMNS)} {incr column} {
  set centre [expr {$first_column + $column * $bump_pitch}]
  lappend bands [list $left [expr {$centre - $pad_half - 1.0}]]
  set left [expr {$centre + $pad_half + 1.0}]
}
lappend bands [list $left $die_width]
foreach band $bands {
  lassign $band from to
  set count [expr {int(floor(($to - $from - $m9_pair) / $m9_pitch)) + 1}]
  set used [expr {($count - 1) * $m9_pitch + $m9_pair}]
  set offset [expr {round(($from + ($to - $from - $used) / 2.0) / 0.08) * 0.08}]
  add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
    -pitch $m9_pitch -offset $offset -number_of_straps $count
}

# The cut pitches keep V6 and V8 arrays at the spacing that the kit's rules ask for.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' M6 straps are their supply pins, and every M7 strap that crosses one lands on it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pnc_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# REGISTER FILE GRID
# Each register file draws about 6.5 mW at sign-off, through M4 rails 6 um long that the stripe's M5
# straps, every 4.32 um, crossed once or twice: its pins read 16.9 mV of VDD drop against 7 mV around
# it. Its own M5 and M6 straps land on every rail and feed it from the top's M7. Sign-off feeds each
# register file at the middle of its rails, and with M5 every 1.08 um the rails and their vias still
# took 2.7 mV of the top's worst VSS drop, so M5 runs every 0.54 um.
define_pdn_grid -name history -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid history -layer M5 -width $::env(GRID_M5_WIDTH) -spacing 0.072 -pitch 0.54 -offset 0.54
add_pdn_stripe -grid history -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.54
add_pdn_connect -grid history -layers {M4 M5}
add_pdn_connect -grid history -layers {M5 M6}
add_pdn_connect -grid history -layers {M6 M7} -cut_pitch 0.078
