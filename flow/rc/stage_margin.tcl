# SETUP MARGINS
# Setup slack in ns that each stage must keep, with the layer table's parasitics, so that the
# extracted layout meets setup. Derived in the margins note.
set ::stage_margins {placement 0.55 cts 0.45 global_route 0.35}

# Prints the stage's worst setup slack against its margin, in the log and in the report.
proc report_stage_margin { stage report } {
  set margin [dict get $::stage_margins $stage]
  set slack [expr { [sta::worst_slack_cmd max] * 1e9 }]
  set verdict [expr { $slack >= $margin ? "met" : "MISSED" }]
  set line [format "setup margin %s: worst slack %+.3f ns, margin %.2f ns, %s" $stage $slack $margin $verdict]
  puts $line
  set file [open $report a]
  puts $file $line
  close $file
}
