# DETAILED ROUTE OF A METAL-ONLY CHANGE
# The router's default antenna cure adds repeaters and diodes, which a change may not. A change
# is routed with that cure held to metal bridges, or without it where the stage is to repair
# what is left with spare diodes alone.
proc eco_detailed_route { drc_report bridges } {
  set cure [expr { $bridges ? "-bridge_antennas" : "-skip_antennas" }]
  detailed_route $cure -output_drc $drc_report -verbose 1
}
