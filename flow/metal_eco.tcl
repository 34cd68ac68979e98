# Metal ECO on spare cells

# The connection edits come from flow/metal_eco_map.py. Only the changed nets
# are routed, on METAL_ECO_LAYERS. Every other net is held as special wiring,
# because the router moves the wires of neighbours to make way, and its
# wiring of the changed nets is spliced into the base DEF afterwards.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_ECO_START_DEF)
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

proc eco_disconnect {inst pin} {
  set iterm [[eco_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "Metal ECO: $inst/$pin is not connected"
  }
  $iterm disconnect
}

proc eco_connect {inst pin net} {
  set iterm [[eco_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
    error "Metal ECO: $inst/$pin is missing or connected"
  }
  $iterm connect [eco_net $net]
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

# Copy a net's wiring into special wiring of the same net and drop the wire
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc hold_wiring {net} {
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
  odb::dbWire_destroy $wire
  return $count
}

# A net that lost a pin loses its wires and is routed again. A net that
# only gained one keeps its wires as they are, held as special wiring, and
# the router adds a branch, which the splice joins to them.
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
set file [open $::env(METAL_ECO_DIR)/branched_nets.txt w]
puts $file [join $branched "\n"]
close $file
report "$rerouted nets lose their wires, [llength $branched] keep them and gain a branch"

# Hold every other routed net as special wiring
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getName] in $changed_names || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr shapes [hold_wiring $net]
  $net setSpecial
  incr held
}
report "$held nets held as special wiring, $shapes shapes"

# Route the changed nets on the ECO's layers, adding no cell
set changed_nets [lmap name $changed_names {eco_net $name}]
lassign [split $::env(METAL_ECO_LAYERS) -] bottom top
# The router's top layer stays the design's, since with a lower one it finds
# no access to some pins under the held wiring. The global routes and the
# nets' own layers keep the new wiring down.
#set_routing_layers -signal $::env(METAL_ECO_LAYERS)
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
write_def $::env(METAL_ECO_DIR)/scratch.def
report "wrote $::env(METAL_ECO_DIR)/scratch.def"
if {$violations > 0} {
  error "Metal ECO: the router left $violations violations, see $::env(METAL_ECO_DIR)/route_drc.rpt"
}
