# Bump feed points

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set pitch $::env(BUMP_PITCH)
set offset $::env(BUMP_OFFSET)

# The chip's bump map will set the pad size: 16 um square is assumed here.
# Each bump feeds its net at five points 3 um apart along the strap under it.
set pad 16.0
set steps {-6.0 -3.0 0.0 3.0 6.0}

# Collect the M9 straps of a net, in microns
proc top_straps {net dbu} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $boxes
}

proc on_strap {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Find the bumps whose pads lie over the core, and check that each feed point is on a strap of its net
set sources [dict create]
set bumps [dict create]
foreach {name first} [list VDD $offset VSS [expr {2.0 * $offset}]] {
  set boxes [top_straps [$block findNet $name] $dbu]
  for {set x $first} {$x + $pad / 2.0 <= $core_right} {set x [expr {$x + $pitch}]} {
    for {set y $first} {$y + $pad / 2.0 <= $core_top} {set y [expr {$y + $pitch}]} {
      if {$x - $pad / 2.0 < $core_left || $y - $pad / 2.0 < $core_bottom} {
        continue
      }
      dict incr bumps $name
      foreach step $steps {
        set point_y [expr {$y + $step}]
        if {![on_strap $boxes $x $point_y]} {
          error [format "bumps: no M9 strap of %s under (%.3f, %.3f)" $name $x $point_y]
        }
        dict lappend sources $name [format {["M9", %.3f, %.3f]} $x $point_y]
      }
    }
  }
}

# Write them for the sign-off configuration
set file [open $::env(WORK_HOME)/power_sources.toml w]
puts $file [format "# Feed points on M9 under the bumps: VDD at (%g + %gi, %g + %gj) um, VSS %g um further in x and y" \
  $offset $pitch $offset $pitch $offset]
puts $file "\[power\]"
foreach name {VDD VSS} {
  puts $file "sources.$name = \[\n  [join [dict get $sources $name] ",\n  "],\n\]"
}
close $file
puts "Bumps: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS, feed points in power_sources.toml"
