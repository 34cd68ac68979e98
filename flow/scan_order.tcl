# Scan chain order by clock leaf net

source [file join [file dirname [info script]] scan_nets.tcl]

# Follow a net back through buffers and inverters to the instance or port
# that drives it, and count the inversions on the way
proc scan_order_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "NULL"} {
      return [list [lindex [$net getBTerms] 0] $inversions]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return [list $inst $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $inversions]
}

# Count the leaf-net changes along a chain
proc scan_order_changes {path leaves} {
  set changes 0
  foreach previous [lrange $path 0 end-1] next [lrange $path 1 end] {
    if {[dict get $leaves $previous] ne [dict get $leaves $next]} {
      incr changes
    }
  }
  return $changes
}

set block [ord::get_db_block]
set scan_chains $::env(SCAN_CHAINS)

# Group the scan flip-flops by the net on their clock pin
set scan_flops {}
set scan_leaves [dict create]
set leaf_members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    error "scan_order: [$inst getName] has no clock net"
  }
  lassign [$inst getLocation] x y
  lappend scan_flops $inst
  dict set scan_leaves $inst [$leaf getName]
  dict lappend leaf_members [$leaf getName] [list $inst $x $y]
}
set flop_count [llength $scan_flops]
if {$scan_chains < 1 || $flop_count < $scan_chains} {
  error "scan_order: $flop_count scan flip-flops cannot be balanced over $scan_chains chains"
}
puts "Scan order: $flop_count flip-flops on [dict size $leaf_members] leaf nets"

# Count the leaf-net changes of the chains as stitched
set changes_before 0
foreach inst $scan_flops {
  set source [lindex [scan_order_source [[$inst findITerm SI] getNet]] 0]
  if {[dict exists $scan_leaves $source] && [dict get $scan_leaves $source] ne [dict get $scan_leaves $inst]} {
    incr changes_before
  }
}

# Order the leaf groups west to east by centroid, each group's flip-flops
# also west to east, so that a chain boundary cuts a group by x
set groups {}
dict for {leaf members} $leaf_members {
  set xs [lmap member $members {lindex $member 1}]
  lappend groups [list $leaf [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
}
set sequence {}
foreach group [lsort -real -index 1 $groups] {
  lappend sequence {*}[lsort -integer -index 1 [dict get $leaf_members [lindex $group 0]]]
}

set chain_paths {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set strip [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length

  # Split the strip into the runs of one leaf net, with their centroids
  set pieces {}
  set run {}
  foreach member $strip {
    if {[llength $run] && [dict get $scan_leaves [lindex $member 0]] ne [dict get $scan_leaves [lindex $run 0 0]]} {
      lappend pieces $run
      set run {}
    }
    lappend run $member
  }
  lappend pieces $run
  set placed {}
  foreach piece $pieces {
    set size [llength $piece]
    set x [expr {[tcl::mathop::+ {*}[lmap member $piece {lindex $member 1}]] / double($size)}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $piece {lindex $member 2}]] / double($size)}]
    lappend placed [list $piece $x $y $size]
  }

  # Climb the west half of the strip and come back down the east half, so
  # that the chain starts and ends near its ports on the south edge
  set west {}
  set east {}
  set taken 0
  foreach piece [lsort -real -index 1 $placed] {
    set size [lindex $piece 3]
    if {$taken + $size / 2.0 <= $length / 2.0} {
      lappend west $piece
    } else {
      lappend east $piece
    }
    incr taken $size
  }
  set visits [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]]

  # Visit each piece nearest first, starting from the chain's last flip-flop
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  set path {}
  foreach visit $visits {
    set left [lindex $visit 0]
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst x y
      lappend path $inst
      set left [lreplace $left $best $best]
    }
  }

  # Keep a reset synchronizer off the chain end by swapping it with the
  # last flip-flop that is not one
  set index [llength $path]
  while {[incr index -1] >= 0 && [string match *u_rst_sync* [[lindex $path $index] getName]]} {}
  if {$index < 0} {
    error "scan_order: chain $chain holds only reset synchronizer flip-flops"
  }
  set tail [lindex $path end]
  lset path end [lindex $path $index]
  lset path $index $tail
  lappend chain_paths $path
}

# Check the balance and that every flip-flop is in exactly one chain
set lengths [lmap path $chain_paths {llength $path}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  error "scan_order: chain lengths $shortest to $longest differ by more than one"
}
set seen [dict create]
foreach path $chain_paths {
  foreach inst $path {
    dict incr seen $inst
  }
}
foreach inst $scan_flops {
  if {![dict exists $seen $inst] || [dict get $seen $inst] != 1} {
    error "scan_order: [$inst getName] is in [expr {[dict exists $seen $inst] ? [dict get $seen $inst] : 0}] chains"
  }
}
if {[dict size $seen] != $flop_count} {
  error "scan_order: the chains hold [dict size $seen] flip-flops, not $flop_count"
}
set changes_after [tcl::mathop::+ {*}[lmap path $chain_paths {scan_order_changes $path $scan_leaves}]]
puts "Scan order: leaf-net changes along the chains $changes_before before, $changes_after after"
puts "Scan order: $scan_chains chains of $shortest to $longest flip-flops"

# Release the dont_touch flip-flops while their scan inputs are rewired
set held {}
foreach inst $scan_flops {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

# Link each scan input to the output of the flip-flop before, except where a
# link already runs that way through buffers, so that its repair stays
set loose {}
set relinked 0
set chain 0
foreach path $chain_paths {
  set port "scan_in\[$chain\]"
  set gate [$block findInst scan_out_${chain}_gate]
  if {$gate eq "NULL"} {
    error "scan_order: scan_out\[$chain\] has no gate scan_out_${chain}_gate"
  }
  set scan_inputs [concat [lmap inst $path {$inst findITerm SI}] [list [$gate findITerm A]]]
  set sources [concat [list [$block findBTerm $port]] $path]
  set nets [concat [list [scan_port_net $port]] [lmap inst $path {[$inst findITerm QN] getNet}]]
  foreach sink $scan_inputs expected $sources net $nets {
    if {$net eq "NULL"} {
      error "scan_order: [$expected getName] has no net on QN"
    }
    set old [$sink getNet]
    lassign [scan_order_source $old] source inversions
    if {$source eq $expected && $inversions % 2 == 0} {
      continue
    }
    if {$old ne "NULL"} {
      lappend loose [$old getName]
      $sink disconnect
    }
    $sink connect $net
    incr relinked
  }
  incr chain
}
foreach inst $held {
  $inst setDoNotTouch 1
}

# Remove the cells left without a load on the old links
set removed [scan_prune_unloaded $loose]
puts "Scan order: $relinked scan inputs relinked, [tcl::mathop::+ 0 {*}[dict values $removed]] cells removed ($removed)"

# Write the chains as the stitch does. The placed design keeps the stitch's
# file, so the new order goes to a file of its own where the flow names one.
set chain_file_name $::env(SCAN_CHAIN_FILE)
if {[info exists ::env(SCAN_ORDER_CHAIN_FILE)]} {
  set chain_file_name $::env(SCAN_ORDER_CHAIN_FILE)
}
set chain_file [open $chain_file_name w]
puts $chain_file "# Each chain: its number, length and inversions from scan_in to scan_out (modulo 2),"
puts $chain_file "# then its flip-flops from scan_in on, named as in the netlist (escaped identifiers)"
set chain 0
foreach path $chain_paths {
  set length [llength $path]
  puts $chain_file "chain $chain $length [expr {$length % 2}]"
  foreach inst $path {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
  incr chain
}
close $chain_file
puts "Scan order: chains written to $chain_file_name"
