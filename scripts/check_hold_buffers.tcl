read_db $::env(DB)
if { [info exists ::env(FAULT)] } {
  source $::env(FAULT)
}
set block [ord::get_db_block]
set square [expr { double([$block getDbUnitsPerMicron]) ** 2 }]

# CELL AREA
# Hold repair is the only step that may use the delay cells, and it names the buffers that
# it adds hold<N>. A cell of either kind counts as a hold buffer.
set cell_area 0
set hold_area 0
set by_master 0
set by_name 0
set cells 0
set unused_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in { CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL } } {
    continue
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) / $square }]
  set cell_area [expr { $cell_area + $area }]
  set delay [string match sg13g2_dlygate* [$master getName]]

  # A spare delay cell is left out only while its output has no load.
  if { $delay && [string match spare_* [$inst getName]] } {
    set output [$inst findITerm X]
    if { [$output getNet] == "NULL" || [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] < 2 } {
      incr unused_spares
      continue
    }
  }
  set named [regexp {^hold\d+$} [$inst getName]]
  if { $delay || $named } {
    set hold_area [expr { $hold_area + $area }]
    incr by_master $delay
    incr by_name $named
    incr cells
  }
}

if { $unused_spares > 0 } {
  puts "      $unused_spares spare delay cells without a load left out"
}
set share [expr { $cell_area > 0 ? 100 * $hold_area / $cell_area : 100 }]
puts [format "      %s: %d hold buffers (%d delay cells, %d named hold<N>), %.0f um2 of %.0f um2" \
  [$block getName] $cells $by_master $by_name $hold_area $cell_area]
if { $cell_area > 0 && $share < 10 } {
  puts [format "PASS %s hold buffers %.2f%% of cell area, under 10%%" [$block getName] $share]
} else {
  puts [format "FAIL %s hold buffers %.2f%% of cell area, under 10%%" [$block getName] $share]
  exit 1
}
