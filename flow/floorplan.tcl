# Die and core from the netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sum the cells and the macros
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Add what each flip-flop grows by as a scan flip-flop
  set name [$master getName]
  if {![regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    continue
  }
  if {[string match *u_rst_sync* [$inst getName]]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "floorplan: no scan twin for $name"
  }
  set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
  incr flops
}

# Size the core for the target utilization
# Taps and endcaps come to about one cell per 40 um of row.
set row_height 0.27
set site_width 0.054
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set repair_area [expr {$cell_area * $::env(REPAIR_MARGIN) / 100.0}]
set tap_cell [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_cell $dbu]
set tap_share [expr {$tap_area / $row_height / 40.0}]
set fixed_area [expr {$cell_area + $scan_area + $repair_area + $macro_area}]
set core_area [expr {$fixed_area / ($utilization - $tap_share)}]

# Solve (aspect * H - 2m) * (H - 2m) = core area for the die height H
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Snap the core to whole rows and the die width to whole sites
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set sites [expr {round(($aspect * ($rows * $row_height + 2.0 * $margin) - 2.0 * $margin) / $site_width)}]

# The outline is frozen: keep its rows and sites, and report what the netlist alone would ask for
if {[info exists ::env(FROZEN_CORE_ROWS)]} {
  puts [format "Floorplan: the netlist asks for %d rows of %d sites, the frozen outline has %d of %d" \
    $rows $sites $::env(FROZEN_CORE_ROWS) $::env(FROZEN_CORE_SITES)]
  set rows $::env(FROZEN_CORE_ROWS)
  set sites $::env(FROZEN_CORE_SITES)
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the figures
set taps [expr {$tap_share * $core_width * $core_height}]
puts [format "Floorplan: cells %.1f um2, scan +%.1f um2 (%d flip-flops), repair +%.1f um2 (%s%%)" \
  $cell_area $scan_area $flops $repair_area $::env(REPAIR_MARGIN)]
puts [format "Floorplan: macros %.1f um2, taps about %.1f um2" $macro_area $taps]
puts [format "Floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, aspect %.4f" \
  $core_width $core_height $rows $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Floorplan: utilization %.2f%% expected after placement" \
  [expr {100.0 * ($fixed_area + $taps) / ($core_width * $core_height)}]]
