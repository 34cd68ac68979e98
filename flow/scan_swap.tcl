# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Left out of the chains, because a reset synchronizer must not change while
# a reset is being captured (test mode bypasses them):
#   u_rst_sync_core.sync_0_q  first stage of the core reset
#   u_rst_sync_core.sync_1_q  second stage of the core reset
#   u_rst_sync_axi.sync_0_q   first stage of the AXI reset
#   u_rst_sync_axi.sync_1_q   second stage of the AXI reset
set excluded_pattern *u_rst_sync*

set scan_enable [[$block findBTerm scan_en] getNet]

# Reconnect one pin of an instance
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Find the flip-flops and check that every sequential cell is one we can swap
set swaps {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQ(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> inverted drive flavor]} {
    if {[string match $excluded_pattern [$inst getName]]} {
      lappend kept [$inst getName]
    } else {
      lappend swaps [list $inst $inverted $drive $flavor]
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    error "scan_swap: [$inst getName] is a $master, which has no scan twin here"
  }
}

if {[llength $kept] != 4} {
  error "scan_swap: found [llength $kept] reset synchronizer flip-flops, not 4: $kept"
}

set inserted 0
set absorbed 0
foreach swap $swaps {
  lassign $swap inst inverted drive flavor
  set name [$inst getName]
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$inverted eq "N"} {
    set output [[$inst findITerm QN] getNet]
  } else {
    set output [[$inst findITerm Q] getNet]
  }

  # Replace the flip-flop under the same name
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  attach $scan D $data
  attach $scan CLK $clock
  attach $scan SE $scan_enable

  # SDFH has only QN, so a Q flip-flop needs its output inverted. Absorb an
  # inverter that is the only load, else insert one.
  if {$inverted eq "N"} {
    attach $scan QN $output
  } else {
    set loads [$output getITerms]
    set only [lindex $loads 0]
    if {[llength $loads] == 1 && ![llength [$output getBTerms]] && \
        [string match INVx* [[[$only getInst] getMaster] getName]]} {
      set inverter [$only getInst]
      set inverted_output [[$inverter findITerm Y] getNet]
      odb::dbInst_destroy $inverter
      odb::dbNet_destroy $output
      attach $scan QN $inverted_output
      incr absorbed
    } else {
      set scan_output [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] ${name}_inverter]
      attach $scan QN $scan_output
      attach $inverter A $scan_output
      attach $inverter Y $output
      incr inserted
    }
  }

  # Hold the scan input on the flip-flop's own output until the chains are stitched
  attach $scan SI [[$scan findITerm QN] getNet]
}

# Clock gates that synthesis put in for registers that hold have their test
# enable tied low. Open them with the scan enable, so that the chains shift
# through their registers. In functional mode and in capture the scan enable
# is low, and the gates act as synthesis made them.
if {[info exists ::env(CLOCK_GATE_SCAN_ENABLE)] && $::env(CLOCK_GATE_SCAN_ENABLE)} {
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match *clockgate* [$inst getName]]} {
      continue
    }
    set tie [[$inst findITerm SE] getNet]
    set driver ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
      error "scan_swap: the test enable of [$inst getName] is not tied low"
    }
    attach $inst SE $scan_enable
    incr opened
  }
  puts "Scan swap: $opened clock gates of synthesis opened by scan_en"
}

foreach name $kept {
  puts "Scan swap: kept $name out of the chains"
}
puts "Scan swap: [llength $swaps] flip-flops swapped, $inserted inverters inserted, $absorbed absorbed, [llength $kept] kept"
