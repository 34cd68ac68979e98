# Macro placement and lane regions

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

# A macro flipped in y keeps its pins on the M4 tracks only with its bottom
# edge four rows (1.08 um) off the 2.16 um grid.
set flip_offset 1.08

# Sizes
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set mask_master [[dict get $masks 0 0] getMaster]
set mask_width [expr {[$mask_master getWidth] / double($dbu)}]
set mask_height [expr {[$mask_master getHeight] / double($dbu)}]

# The two macros of a pair face each other across a channel exactly two row
# halos wide, so that it holds no rows. Its pins are routed up to M5 to M7 and
# reach their logic at the mouth of the channel.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set channel [expr {2.0 * $halo_x}]
set pair_width [expr {[snap_up [expr {$bank_width + $channel}] 0 $site] + $bank_width}]
# Back-to-back pairs need at least the M4 spacing between their obstructions, so
# a slot is the pair plus a clearance, rounded up to whole sites
set clearance 0.1
set slot_width [snap_up [expr {$pair_width + $clearance}] 0 $site]
set mask_pair_width [expr {[snap_up [expr {$mask_width + $channel}] 0 $site] + $mask_width}]

# Place a pair with its pins toward the channel, the west macro mirrored. A
# pair north of the middle is flipped in y too, so that the address, control
# and clock pins at the top of each macro face the middle.
proc place_pair {west east x y channel site flipped} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  set west_orient [expr {$flipped ? "R180" : "MY"}]
  set east_orient [expr {$flipped ? "MX" : "R0"}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation $west_orient -exact
  set x_east [snap_up [expr {$x + $width + $channel}] $x $site]
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation $east_orient -exact
}

# Bank array in the west, two tiers of four slots with the street between
# them, centred on mid-height where the write ports enter and the broadcast
# leaves. The read mux and the write registers stand in the street.
set street $::env(BANK_STREET)
set middle [expr {($core_bottom + $core_top) / 2.0}]
set south_tier [snap_down [expr {$middle - $street / 2.0 - $bank_height}] $core_bottom $y_step]
set north_tier [expr {[snap_up [expr {$south_tier + $bank_height + $street}] $core_bottom $y_step] + $flip_offset}]
if {$south_tier < $core_bottom || $north_tier + $bank_height > $core_top} {
  error "macros: two tiers of banks and a street of $street um do not fit the core height"
}

# The source pair takes the east slot of the north tier, nearest the lanes,
# and candidates 0 to 2 the slots west of it. Candidates 3 to 5 take the east
# slots of the south tier, so the slot left empty is the one farthest from the
# lanes.
place_pair [dict get $sources 0] [dict get $sources 1] [expr {$core_left + 3 * $slot_width}] $north_tier \
  $channel $site 1
for {set candidate 0} {$candidate < 6} {incr candidate} {
  if {$candidate < 3} {
    set x [expr {$core_left + $candidate * $slot_width}]
    set y $north_tier
  } else {
    set x [expr {$core_left + ($candidate - 2) * $slot_width}]
    set y $south_tier
  }
  place_pair [dict get $banks [expr {2 * $candidate}]] [dict get $banks [expr {2 * $candidate + 1}]] \
    $x $y $channel $site [expr {$y > $middle}]
}
set array_right [expr {$core_left + 3 * $slot_width + $pair_width}]
puts [format "Macros: bank array %.2f um wide, slots of %.2f um, channels %.2f um" \
  [expr {$array_right - $core_left}] $slot_width $channel]
puts [format "Macros: south tier at %.2f um, street %.2f to %.2f um, north tier at %.2f um" \
  $south_tier [expr {$south_tier + $bank_height}] $north_tier $north_tier]

# Cell area of each lane with its weight slice, scan flip-flops included
set lane_area [dict create]
set lane_cells [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set lane_area $lane 0.0
  dict set lane_cells $lane {}
}
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\W+(\d+)\W+u_(lane|weight)/} [$inst getName] -> lane]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  dict set lane_area $lane [expr {[dict get $lane_area $lane] + \
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict lappend lane_cells $lane $inst
}

# Lane blocks east of the array. Lanes 2j and 2j + 1 share column j, the even
# lane north of the broadcast and the odd one south of it, so that every input
# register sits near the broadcast. Each block is its lane's region, sized from
# its cells at the target density, and ends in the lane's two masks. Channels
# between the blocks and the array keep room for the broadcast, the control
# wiring and the buffers that repair adds outside the regions.
set gap $::env(LANE_CHANNEL)
set density $::env(LANE_DENSITY)
set columns [expr {($lanes + 1) / 2}]
set east_left [expr {$array_right + $halo_x + $gap}]
set column_pitch [expr {($core_right - $east_left + $gap) / $columns}]
set block_width [expr {$column_pitch - $gap}]
set masks_footprint [expr {($mask_pair_width + $halo_x) * ($mask_height + $halo_y)}]
if {$block_width < $mask_pair_width + $halo_x + 14.0} {
  error [format "macros: lane blocks of %.2f um do not hold a pair of masks and a row of taps" $block_width]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set column [expr {$lane / 2}]
  set north [expr {$lane % 2 == 0}]
  set left [expr {$east_left + $column * $column_pitch}]
  set right [expr {$left + $block_width}]
  set height [expr {([dict get $lane_area $lane] / $density + $masks_footprint) / $block_width}]

  # Masks at the far end of the block, flipped in y when north of the middle
  if {$north} {
    set bottom [expr {$middle + $gap / 2.0}]
    set mask_y [expr {[snap_up [expr {$bottom + $height - $mask_height}] $core_bottom $y_step] + $flip_offset}]
    set top [expr {$mask_y + $mask_height}]
  } else {
    set top [expr {$middle - $gap / 2.0}]
    set mask_y [snap_down [expr {$top - $height}] $core_bottom $y_step]
    set bottom $mask_y
  }
  if {$bottom < $core_bottom || $top > $core_top} {
    error [format "macros: lane %d needs a block %.2f um high at density %s, which leaves the core" \
      $lane $height $density]
  }

  # Even columns put their masks on the east side and odd ones on the west, so
  # that neighbouring columns' masks stand back to back with no rows between
  if {$column % 2 == 0} {
    set mask_x [snap_down [expr {$right - $mask_pair_width}] $core_left $site]
  } else {
    set mask_x [snap_up $left $core_left $site]
  }
  place_pair [dict get $masks $lane 0] [dict get $masks $lane 1] $mask_x $mask_y $channel $site $north

  # Region and group of the lane's cells. Other cells keep out of it, so the
  # buffers that repair adds inside a lane join its group before each
  # legalization (lane_members.tcl).
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst [dict get $lane_cells $lane] {
    $group addInst $inst
  }
  set free [expr {($right - $left) * ($top - $bottom) - $masks_footprint}]
  puts [format "Macros: lane %d block %.2f to %.2f x %.2f to %.2f um, %d cells of %.1f um2, density %.3f" \
    $lane $left $right $bottom $top [llength [dict get $lane_cells $lane]] [dict get $lane_area $lane] \
    [expr {[dict get $lane_area $lane] / $free}]]
}

# Result buffer north of the bank array, under its pins. The result port's
# budget leaves too little of the cycle for a wire from the lane blocks, so the
# three-beat buffer that res_ready steers stands at the north edge, and the
# rank's running set stays between the lanes. The region only draws the
# buffer's registers; other cells may stand in it.
set result_centre [expr {$core_left + $::env(RESULT_PORT_CENTRE) * ($core_right - $core_left)}]
set result_half [expr {$::env(RESULT_REGION_WIDTH) / 2.0}]
set result_bottom [expr {$north_tier + $bank_height + $halo_y}]
set region [odb::dbRegion_create $block result_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($result_centre - $result_half) * $dbu)}] [expr {round($result_bottom * $dbu)}] \
  [expr {round(($result_centre + $result_half) * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region result_port]
set result_registers 0
foreach inst [$block getInsts] {
  if {[regexp {^u_rank\.(beat_q|beat_job_q|beats_q|held_q|held_next_q)} [$inst getName]]} {
    $group addInst $inst
    incr result_registers
  }
}
if {$result_registers == 0} {
  error "macros: no result buffer registers found for the result port region"
}
puts [format "Macros: result port region %.2f to %.2f x %.2f to %.2f um, %d registers" \
  [expr {$result_centre - $result_half}] [expr {$result_centre + $result_half}] $result_bottom $core_top $result_registers]

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
