# Metal ECO on spare cells

# The connection edits come from flow/metal_eco_map.py. Only the changed nets
# are routed, on METAL_ECO_LAYERS. The router moves the wires of neighbours
# to make way, so every other net's wire is detached for the route, with a
# copy of its shapes as special wiring in its place, and attached again after
# it. The session starts from the base release's database, so that the
# block keeps its order of pins and everything else that a DEF does not carry.
read_db $::env(METAL_ECO_START_DB)
set block [ord::get_db_block]
set start_time [clock seconds]

proc report {text} {
  puts "Metal ECO: [expr {[clock seconds] - $::start_time}] s: $text"
}

# Find cells and nets by the names of the edits, with or without DEF escapes
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "Metal ECO: no cell $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "Metal ECO: no net $name"
  }
  return $net
}

proc eco_create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "Metal ECO: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# The spares and their tie nets are dont_touch, which the edit of a pin must
# lift for a moment
proc untouched {objects script} {
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

proc eco_disconnect {inst pin} {
  set cell [eco_inst $inst]
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "Metal ECO: $inst/$pin is not connected"
  }
  untouched [list $cell [$iterm getNet]] {$iterm disconnect}
}

proc eco_connect {inst pin net} {
  set cell [eco_inst $inst]
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
    error "Metal ECO: $inst/$pin is missing or connected"
  }
  set target [eco_net $net]
  untouched [list $cell $target] {$iterm connect $target}
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

# Record the cells and the pins of the changed nets before the edits
set cells_before [llength [$block getInsts]]
set file [open $::env(METAL_ECO_CHANGED_NETS)]
set changed_names [split [string trim [read $file]] "\n"]
close $file
set pins_before [dict create]
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set pins_before $name [net_pins $net]
  }
}

# Apply the edits
source $::env(METAL_ECO_EDITS)
report "[llength $changed_names] nets changed by the edits"

# Copy a net's wiring into special wiring of the same net
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc copy_wiring {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $::iterator begin $wire
  while {[$::iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        error "Metal ECO: net [$net getName] has a via that is not a technology via"
      }
      lassign [$::shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
    }
    incr count
  }
  return $count
}

# A net that lost a pin loses its wires and is routed again. A net that
# only gained one keeps its wire, and the router adds a branch to it.
set rerouted 0
set branched {}
foreach name $changed_names {
  set net [eco_net $name]
  if {[dict exists $pins_before $name]} {
    set before [dict get $pins_before $name]
    set after [net_pins $net]
    set lost 0
    foreach pin $before {
      if {$pin ni $after} {
        set lost 1
      }
    }
    if {$lost && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    } elseif {!$lost && [$net getWire] ne "NULL"} {
      lappend branched $name
    }
  }
}
report "$rerouted nets lose their wires, [llength $branched] keep them and gain a branch"

# Hold every other routed net: its wire is detached and its shapes stand as
# special wiring
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net getName] in $changed_names || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr shapes [copy_wiring $net]
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
report "[llength $held] nets held as special wiring, $shapes shapes"

# Route the changed nets on the ECO's layers, adding no cell
set changed_nets [lmap name $changed_names {eco_net $name}]
set bottom [lindex [split $::env(METAL_ECO_LAYERS) -] 0]
# The router's top layer stays the design's, since with a lower one it finds
# no access to some pins under the held wiring. The changed nets' layer range
# keeps their new wiring down. Their guides of the base's global route go,
# because with them the router routes a net that keeps its wire anew.
foreach net $changed_nets {
  $net clearGuides
}
set_net_routing -layers $::env(METAL_ECO_LAYERS) $changed_nets
global_route -verbose
detailed_route -output_drc $::env(METAL_ECO_DIR)/route_drc.rpt -skip_antennas -no_timing \
  -bottom_routing_layer $bottom -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [detailed_route_num_drvs]
report "router: $violations violations left"
if {[llength [$block getInsts]] != $cells_before} {
  error "Metal ECO: the router changed the number of cells from $cells_before to [llength [$block getInsts]]"
}
foreach net $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "Metal ECO: net [$net getName] is left unrouted"
  }
}
if {$violations > 0} {
  error "Metal ECO: the router left $violations violations, see $::env(METAL_ECO_DIR)/route_drc.rpt"
}

# Give the held nets their own wires back
foreach pair $held {
  lassign $pair net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
report "[llength $held] held nets have their wires again"
write_def $::env(METAL_ECO_DIR)/eco.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
report "wrote $::env(METAL_ECO_DIR)/eco.def and $::env(RESULTS_DIR)/6_1_fill.odb"
