# Pins and obstructions of the abstract

# Usage: tclsh abstract_pins.tcl LEF NETLIST
lassign $argv lef_file netlist_file

# Sides of the ports, from the floorplan of the specification
set sides {
  pred_* west  src_* west
  job_* north  res_* north  s_axi_* north  clk north  rst_n north
  scan_* south  test_mode south
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set failures {}

# Read the port bits of the netlist
set file [open $netlist_file]
set netlist [read $file]
close $file
set ports [dict create]
foreach {all direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $netlist] {
  if {$range eq ""} {
    dict set ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}

# Read the pins' shapes and the obstructed layers
set file [open $lef_file]
set lines [split [read $file] "\n"]
close $file
set pins [dict create]
set uses [dict create]
set obstructed {}
set section ""
set layer ""
set width ""
set height ""
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      lassign $words - width - height
    }
    PIN {
      set section [lindex $words 1]
      dict set pins $section {}
      set layer ""
    }
    OBS {
      set section OBS
      set layer ""
    }
    USE {
      dict set uses $section [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "OBS"} {
        lappend obstructed $layer
      }
    }
    RECT {
      if {$section ne "OBS" && $section ne ""} {
        dict lappend pins $section [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $section || ($section eq "OBS" && [llength $words] == 1)} {
        set section ""
      }
    }
  }
}
if {$width eq "" || ![dict size $pins]} {
  puts "Abstract: FAIL, $lef_file has no macro size or no pins"
  exit 1
}

# Supply pins: the M9 straps and nothing else
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $net]} {
    lappend failures "no pin $net"
    continue
  }
  set layers [lsort -unique [lmap shape [dict get $pins $net] {lindex $shape 0}]]
  if {[dict get $uses $net] ne $use || $layers ne "M9"} {
    lappend failures "$net is [dict get $uses $net] on [join $layers {, }], not $use on M9 alone"
  }
}

# Signal pins: one shape on a signal layer, on the edge of their side
set counts [dict create]
dict for {name shapes} $pins {
  if {$name in {VDD VSS}} {
    continue
  }
  if {![dict exists $ports $name]} {
    lappend failures "pin $name is no port of the netlist"
    continue
  }
  set side ""
  foreach {pattern candidate} $sides {
    if {[string match $pattern $name]} {
      set side $candidate
      break
    }
  }
  if {[llength $shapes] != 1} {
    lappend failures "pin $name has [llength $shapes] shapes"
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set edge [dict get [dict create west [expr {$x0 == 0}] north [expr {$y1 == $height}] south [expr {$y0 == 0}] "" 0] $side]
  if {$layer ni $signal_layers || !$edge} {
    lappend failures "pin $name on $layer at ($x0 $y0 $x1 $y1), not on the [expr {$side eq "" ? "unknown" : $side}] edge on M1 to M7"
    continue
  }
  dict incr counts "$side $layer"
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend failures "port $name has no pin"
  }
}

# Obstructions over the signal layers and M8, none over the M9 pins
foreach layer [concat $signal_layers M8] {
  if {$layer ni $obstructed} {
    lappend failures "no obstruction on $layer"
  }
}
if {"M9" in $obstructed} {
  lappend failures "an obstruction on M9 covers the supply pins"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "Abstract: FAIL, $failure"
  }
  puts "Abstract: FAIL, [llength $failures] faults in $lef_file"
  exit 1
}
set summary [lmap {key count} $counts {format "%d %s" $count $key}]
puts "Abstract: PASS, [dict size $ports] ports ([join $summary {, }]), VDD [llength [dict get $pins VDD]] and VSS [llength [dict get $pins VSS]] straps on M9, obstructions on [join [lsort -unique $obstructed] { }]"
