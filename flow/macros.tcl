# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the banks and masks by name
set banks [dict create]
set sources [dict create]
set masks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_buffers\W+g_cand\W+(\d+)\W} $name -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {u_buffers\W+g_src\W+(\d+)\W} $name -> index]} {
    dict set sources $index $inst
  } elseif {[regexp {g_lane\W+(\d+)\W+u_weight\W+u_mask_([01])\W} $name -> lane index]} {
    dict set masks $lane $index $inst
  } else {
    error "macros: $name is no bank or mask"
  }
}
set lanes [dict size $masks]
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7 8 9 10 11} || \
    [lsort -integer [dict keys $sources]] ne {0 1}} {
  error "macros: found candidate banks [lsort -integer [dict keys $banks]] and source banks\
    [lsort -integer [dict keys $sources]], not 0 to 11 and 0 to 1"
}
if {$lanes < 2 || $lanes > 5} {
  error "macros: found masks for $lanes lanes, not 2 to 5"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $masks $lane] || [dict size [dict get $masks $lane]] != 2} {
    error "macros: lane $lane has no pair of masks"
  }
}
puts "Macros: 12 candidate banks, 2 source banks, masks of $lanes lanes"

# Grids
# A macro's M4 pins must sit on the M4 tracks (0.048 um) and its edges on
# whole rows (0.27 um), so macros step by 2.16 um in y. In x they step by sites.
set site 0.054
set y_step 2.16
proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}
proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Sizes
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set mask_master [[dict get $masks 0 0] getMaster]
set mask_width [expr {[$mask_master getWidth] / double($dbu)}]
set mask_height [expr {[$mask_master getHeight] / double($dbu)}]

# Rows next to a macro get a tap only if they are at least 14 um long, so a
# channel holds 14 um of rows inside the halos.
set halo $::env(MACRO_ROWS_HALO_X)
set channel [expr {14.04 + 2.0 * $halo}]
set pair_width [expr {[snap_up [expr {$bank_width + $channel}] 0 $site] + [snap_up $bank_width 0 $site]}]

# Bank array in the west, two tiers either side of mid-height. The tiers hold
# three candidate pairs each at their east end. The source pair stands beside
# the south tier, and the slot beside the north tier is left to the write path.
set north_tier [snap_up [expr {($core_bottom + $core_top) / 2.0}] $core_bottom $y_step]
set south_tier [snap_down [expr {$north_tier - $bank_height}] $core_bottom $y_step]
if {$south_tier < $core_bottom || $north_tier + $bank_height > $core_top} {
  error "macros: two tiers of banks do not fit the core height"
}

# Each pair faces its pins across its channel: the west bank mirrored (MY)
# so that its pins are on its east edge, the east bank as drawn (R0).
proc place_pair {west east x y channel site} {
  set width [expr {[[$west getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  set x_east [snap_up [expr {$x + $width + $channel}] $x $site]
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0 -exact
}

place_pair [dict get $sources 0] [dict get $sources 1] $core_left $south_tier $channel $site
for {set candidate 0} {$candidate < 6} {incr candidate} {
  set slot [expr {$candidate % 3 + 1}]
  set y [expr {$candidate < 3 ? $north_tier : $south_tier}]
  set x [expr {$core_left + $slot * $pair_width}]
  place_pair [dict get $banks [expr {2 * $candidate}]] [dict get $banks [expr {2 * $candidate + 1}]] \
    $x $y $channel $site
}
set array_right [expr {$core_left + 4 * $pair_width}]
puts [format "Macros: bank array %.2f x %.2f um, channels %.2f um, tiers at %.2f and %.2f um" \
  [expr {$array_right - $core_left}] [expr {2 * $bank_height}] $channel $south_tier $north_tier]

# Lanes as columns east of the array, lane 0 nearest it. Each lane's masks
# stand at the south end of its column, stacked, with their pins facing west.
set column_width [expr {($core_right - $array_right) / $lanes}]
if {$column_width < $mask_width + 2.0 * $halo} {
  error [format "macros: lane columns of %.2f um do not hold masks of %.2f um" $column_width $mask_width]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set column_right [expr {$array_right + ($lane + 1) * $column_width}]
  set x [snap_down [expr {$column_right - $mask_width}] $core_left $site]
  set y $core_bottom
  foreach index {0 1} {
    place_macro -macro_name [[dict get $masks $lane $index] getName] -location [list $x $y] \
      -orientation R0 -exact
    set y [snap_up [expr {$y + $mask_height}] $core_bottom $y_step]
  }
}
puts [format "Macros: lane columns of %.2f um from x = %.2f um" $column_width $array_right]

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
