# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {($die_left + $die_right) / 2.0}]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Ports matching each pattern in turn, bus bits in index order
proc ports {block args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Place ports in a row from a start point at a fixed step
proc place_row {names layer x y x_step y_step} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $x_step}]
    set y [expr {$y + $y_step}]
  }
}

# Every pin is moved onto its track, which PPL-0070 would report pin by pin
suppress_message PPL 70

# West: write path from motion compensation, centred on mid-height, where the
# street between the bank tiers takes it in
set west [ports $block pred_valid pred_ready pred_data* src_valid src_ready src_data*]
set west_step 0.144
place_row $west M4 $die_left [expr {$core_middle - [llength $west] * $west_step / 2.0}] 0 $west_step

# North-west: jobs
set step 0.48
set job [ports $block job_valid job_ready job_data*]
set start [expr {$die_left + ($die_right - $die_left) / 6.0 - [llength $job] * $step / 2.0}]
place_row $job M5 $start $die_top $step 0

# North, between the jobs and the AXI port: results, above their buffer
set res [ports $block res_valid res_ready res_data*]
set start [expr {$die_left + $::env(RESULT_PORT_CENTRE) * ($die_right - $die_left) - [llength $res] * $step / 2.0}]
place_row $res M5 $start $die_top $step 0

# North middle: clocks and resets, with the AXI write and read channels either side
place_row [list rst_n clk s_axi_aclk s_axi_aresetn] M5 [expr {$die_middle - 3.0}] $die_top 2.0 0
set axi_write [ports $block s_axi_aw* s_axi_w* s_axi_b*]
place_row [lreverse $axi_write] M5 [expr {$die_middle - 5.0}] $die_top -$step 0
set axi_read [ports $block s_axi_ar* s_axi_r*]
place_row $axi_read M5 [expr {$die_middle + 5.0}] $die_top $step 0

# South: one scan chain's input and output per sixteenth of the edge, test controls in the middle
set chain_step [expr {($die_right - $die_left) / $::env(SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set middle [expr {$die_left + ($chain + 0.5) * $chain_step}]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 [expr {$middle - 0.48}] $die_bottom 0.96 0
}
place_row [list scan_en test_mode] M5 [expr {$die_middle - 0.96}] $die_bottom 1.92 0

unsuppress_message PPL 70

# Fail on a port that no group placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "pins: port [$bterm getName] has no place"
  }
}
puts "Pins: [llength [$block getBTerms]] ports placed"
