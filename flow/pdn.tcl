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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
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
