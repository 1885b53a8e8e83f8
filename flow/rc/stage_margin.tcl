# SETUP MARGINS
# Setup slack in ns that each stage of each level must keep, with the layer table's
# parasitics, so that the extracted layout meets setup. Derived in the margins note.
set ::stage_margins {
  acq_tile {placement 0.85 cts 0.45 global_route 0.40}
  acq_top {placement 1.00 cts 0.75 global_route 0.65}
}

# Prints the stage's worst setup slack against its margin, in the log and in the report.
# Recovery and removal checks are left out, because the reset tree is rebuilt by later repairs.
proc report_stage_margin { stage report } {
  set design [[ord::get_db_block] getName]
  set margin [dict get $::stage_margins $design $stage]
  set slack inf
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
    if { [$path_end check_role] ni {recovery removal} } {
      set slack [expr { min($slack, [$path_end slack] * 1e9) }]
    }
  }
  set verdict [expr { $slack >= $margin ? "met" : "MISSED" }]
  set line [format "setup margin %s %s: worst setup slack %+.3f ns, margin %.2f ns, %s" \
    $design $stage $slack $margin $verdict]
  puts $line
  set file [open $report a]
  puts $file $line
  close $file
}
