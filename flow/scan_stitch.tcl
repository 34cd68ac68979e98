# Scan chain stitching

source [file join [file dirname [info script]] scan_nets.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# Spare cells join the chains and the scan enable tree
if {[info exists ::env(SPARE_PITCH)]} {
  source [file join [file dirname [info script]] spares.tcl]
}
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Drive an output port through a gate of its own, in place of the tie cell
# that the synthesis left on it
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set tied [$bterm getNet]
  set source [driver $tied]
  while {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set source [driver [[[$source getInst] findITerm A] getNet]]
  }
  if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
    error "scan_stitch: $name is not tied off"
  }
  $bterm disconnect
  prune $tied

  set label [string map {[ _ ] {}} $name]
  set port_net [odb::dbNet_create $block $label]
  $bterm connect $port_net
  # Gate the chain end with test_mode, so that the port is low in functional mode as in the RTL
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] ${label}_gate]
  [$gate findITerm Y] connect $port_net
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]

  # Put the gate inside the core next to the port
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Remove the buffers and the tie cell that drove nothing but a dropped port
proc prune {net} {
  while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[is_buffer $inst]} {
      set next [[$inst findITerm A] getNet]
    } elseif {[string match TIE* [[$inst getMaster] getName]]} {
      set next NULL
    } else {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$next eq "NULL"} {
      return
    }
    set net $next
  }
}

# Cut a list of {item x y} into the fewest groups of at most a given size,
# splitting the longer side of each group in proportion to the groups on either side
proc bisect {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set split [expr {$count * ($groups / 2) / $groups}]
  concat [bisect [lrange $sorted 0 $split-1] $size] [bisect [lrange $sorted $split end] $size]
}

# Scan flip-flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: $count scan flip-flops for $chains chains"
}

# Cut the block into one strip a chain from west to east, equal in flip-flops
# within one. Each chain climbs the west half of its strip and comes back down
# the east half, so that it starts and ends near its ports on the south edge.
set order [lsort -integer -index 1 $flops]
set first 0
set chain_file $::env(WORK_HOME)/scan_chains.txt
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
}
set file [open $chain_file w]
puts $file "# Each chain: its number, length and inversions from scan_in to scan_out (modulo 2),"
puts $file "# then its flip-flops from scan_in on, named as in the netlist (escaped identifiers)"
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set strip [lsort -integer -index 1 [lrange $order $first [expr {$first + $length - 1}]]]
  incr first $length
  set half [expr {$length / 2}]
  set path [concat [lsort -integer -index 2 [lrange $strip 0 $half-1]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  # Link each flip-flop's scan input to the output of the one before
  set previous [scan_port_net "scan_in\[$chain\]"]
  foreach flop $path {
    set inst [lindex $flop 0]
    attach $inst SI $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_port "scan_out\[$chain\]" $previous

  # Every SDFH passes its scan input to QN inverted
  puts $file "chain $chain $length [expr {$length % 2}]"
  foreach flop $path {
    puts $file "  [string map {\\ {}} [[lindex $flop 0] getName]]"
  }
}
close $file
puts "Scan stitch: $count flip-flops in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]"

# Scan enable tree: a buffer for every 24 SE pins, and a buffer for every 16
# buffers of the level below, up to at most 16 at the scan_en port
set source [scan_port_net scan_en]
set loads {}
foreach flop $flops {
  set iterm [[lindex $flop 0] findITerm SE]
  $iterm disconnect
  lappend loads [list $iterm [lindex $flop 1] [lindex $flop 2]]
}
set level 0
set fanout 24
while {[llength $loads] > 16} {
  set next {}
  set index 0
  foreach group [bisect $loads $fanout] {
    set name scan_enable_${level}_$index
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 0] connect $net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "Scan stitch: scan enable level $level has $index buffers"
  set loads $next
  set fanout 16
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $source
}

# Placement's timing repair buffered the scan enable and the scan inputs, which
# the flip-flops held on their own outputs until now. Those buffers drive
# nothing once the chains are stitched, and nor do the cells that fed only them.
if {[info exists ::env(SCAN_PRUNE_UNLOADED)] && $::env(SCAN_PRUNE_UNLOADED)} {
  set pruned [scan_prune_unloaded [lmap net [$block getNets] {$net getName}]]
  set total [tcl::mathop::+ 0 {*}[dict values $pruned]]
  puts "Scan stitch: $total cells without a load removed: $pruned"
}
