# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top straps under the bumps
# VDD bumps stand at (25 + 50i, 25 + 50j) um from the die origin and VSS
# bumps 25 um further in x and y. The M9 straps of each net repeat every
# 50/9 um, with those of the other net halfway between, so that 50 um is a
# whole number of pitches and 25 um an odd number of half pitches: every
# bump of either array is centred on a strap of its own net, and its 16 um
# pad covers three of them. M8 repeats the pattern in y. The pitch is the
# tightest that keeps the 1 um spacing of wide metal between the nets.
set bump_offset $::env(BUMP_OFFSET)
set strap_pitch [expr {50.0 / 9.0}]
set top_width 1.6

# Offset of the first VDD strap's centre from the core edge
proc strap_offset {bump core_edge pitch} {
  set offset [expr {fmod($bump - $core_edge, $pitch)}]
  expr {$offset < 0 ? $offset + $pitch : $offset}
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset

# Strap pairs at row ends
# Rows that stop at a macro's halo can end up to 4.7 um from their first via
# stack to M5, and a strong cell at such an end sees the drop along that
# length of M1 and M2 rail. With PDN_RAIL_END_STRAPS set (um), a row end
# farther than that from the nearest M5 strap of either net gets a pair of
# its own, one spacing in from the end, which runs the height of the core.
# Unset, the grid is that of the earlier releases.
if {[info exists ::env(PDN_RAIL_END_STRAPS)] && $::env(PDN_RAIL_END_STRAPS) ne ""} {
  set reach $::env(PDN_RAIL_END_STRAPS)
  set core_right [expr {[$core xMax] / double($dbu)}]
  set pair_step [expr {$m5_width + $m5_spacing}]

  # Collect the row ends inside the core, west ends where rows start
  set row_ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    if {$west > $core_left + 0.001} {
      lappend row_ends [list [format %.3f $west] west]
    }
    if {$east < $core_right - 0.001} {
      lappend row_ends [list [format %.3f $east] east]
    }
  }

  # Find each end's nearest strap of each net on the row's side. VDD straps
  # stand at the offset and VSS straps one width and spacing east of them.
  set pair_centres {}
  foreach row_end [lsort -real -index 0 [lsort -unique $row_ends]] {
    lassign $row_end end side
    set worst 0.0
    foreach shift [list 0.0 $pair_step] {
      set first [expr {$core_left + $m5_offset + $shift}]
      if {$side eq "west"} {
        set index [expr {ceil(($end + $m5_width / 2.0 - $first) / $m5_pitch - 1e-6)}]
        set distance [expr {$first + $index * $m5_pitch - $end}]
      } else {
        set index [expr {floor(($end - $m5_width / 2.0 - $first) / $m5_pitch + 1e-6)}]
        set distance [expr {$end - $first - $index * $m5_pitch}]
      }
      set worst [expr {max($worst, $distance)}]
    }
    if {$worst <= $reach} {
      continue
    }
    if {$side eq "west"} {
      set centre [expr {$end + $m5_spacing + $m5_width / 2.0}]
    } else {
      set centre [expr {$end - $m5_spacing - $m5_width / 2.0 - $pair_step}]
    }
    puts [format "Power grid: rows end %s at %.3f um, %.2f um from a strap, pair at %.3f and %.3f um" \
      $side $end $worst $centre [expr {$centre + $pair_step}]]
    lappend pair_centres $centre
  }

  foreach centre $pair_centres {
    set left [expr {$centre - $m5_width / 2.0}]
    set right [expr {$centre + $pair_step + $m5_width / 2.0}]

    # Keep the spacing to the other pairs and to the regular straps
    foreach other $pair_centres {
      if {$other != $centre && abs($other - $centre) < $pair_step + $m5_width + $m5_spacing} {
        error [format "power grid: the strap pairs at %.3f and %.3f um overlap" $centre $other]
      }
    }
    foreach shift [list 0.0 $pair_step] {
      set first [expr {$core_left + $m5_offset + $shift}]
      set index [expr {round(($centre - $first) / $m5_pitch)}]
      foreach near [list [expr {$index - 1}] $index [expr {$index + 1}]] {
        set other [expr {$first + $near * $m5_pitch}]
        if {$other + $m5_width / 2.0 + $m5_spacing > $left && $other - $m5_width / 2.0 - $m5_spacing < $right} {
          error [format "power grid: the strap pair at %.3f um comes within the spacing of the strap at %.3f um" $centre $other]
        }
      }
    }

    # Keep off the macros' signal pins that the pair crosses
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] / double($dbu) > $left - $m5_spacing && [$pin xMin] / double($dbu) < $right + $m5_spacing} {
          error [format "power grid: the strap pair at %.3f um covers pin %s of %s" $centre [[$iterm getMTerm] getName] \
            [$inst getName]]
        }
      }
    }

    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
      -offset [expr {$centre - $core_left}] -number_of_straps 1 -starts_with POWER
  }
  puts "Power grid: [llength $pair_centres] M5 strap pairs at row ends"
}

# Straps from M6 up
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $strap_pitch \
  -offset [strap_offset $bump_offset $core_bottom $strap_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $strap_pitch \
  -offset [strap_offset $bump_offset $core_left $strap_pitch] -starts_with POWER

# Vias between the layers
# The default cut arrays break via spacing above M6: V6 cuts go at 0.078 um
# and V8 cuts at 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, caught by the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}
