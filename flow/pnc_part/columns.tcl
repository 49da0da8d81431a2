# MACRO COLUMNS
# The pin and macro hooks share this plan. Columns 0 and 1 turn their pins west and columns 2 and 3
# east, so that each faces its own gap and the middle two stand back to back with one keep-out between.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set keep_out $::env(MACRO_KEEP_OUT)
set macro_width 8.93
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# The four gaps share what the columns and their seven keep-outs leave. Releases up to 1.2 left one
# keep-out out, so the east gap, where global routing was tightest, came out 1.2 um narrower.
set columns_width [expr {4 * $macro_width + 6 * $keep_out}]
set gap_width [expr {($core_width - $columns_width - $keep_out) / 4.0}]

proc on_sites {value site} {
  set dbu [ord::microns_to_dbu $value]
  return [ord::dbu_to_microns [expr {round(double($dbu) / $site) * $site}]]
}

set column_left [list \
  [on_sites [expr {$core_left + $gap_width + $keep_out}] $site] \
  [on_sites [expr {$core_left + 2 * $gap_width + $macro_width + 3 * $keep_out}] $site] \
  [on_sites [expr {$core_left + 2 * $gap_width + 2 * $macro_width + 4 * $keep_out}] $site] \
  [on_sites [expr {$core_left + 3 * $gap_width + 3 * $macro_width + 6 * $keep_out}] $site]]

set gaps {}
lappend gaps [list $core_left [expr {[lindex $column_left 0] - $keep_out}]]
lappend gaps [list [expr {[lindex $column_left 0] + $macro_width + $keep_out}] [expr {[lindex $column_left 1] - $keep_out}]]
lappend gaps [list [expr {[lindex $column_left 2] + $macro_width + $keep_out}] [expr {[lindex $column_left 3] - $keep_out}]]
lappend gaps [list [expr {[lindex $column_left 3] + $macro_width + $keep_out}] [expr {$core_left + $core_width}]]
