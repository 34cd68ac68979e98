# Abstract of the block

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Count the M9 straps. M9 carries power only, so any other net on it stops
# the abstract.
set straps [dict create VDD 0 VSS 0]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {![dict exists $straps [$net getName]]} {
        puts "Views: FAIL, net [$net getName] has a shape on M9"
        exit 1
      }
      dict incr straps [$net getName]
    }
  }
}
puts "Views: M9 straps [dict get $straps VDD] VDD and [dict get $straps VSS] VSS"

# Block every layer in use over the whole die
file mkdir $::env(VIEWS_WORK)
set raw_file [file join $::env(VIEWS_WORK) gpm_array.written.lef]
write_abstract_lef -bloat_occupied_layers $raw_file
set file [open $raw_file]
set lines [split [read $file] "\n"]
close $file

# Take M9 out of the obstructions. Its only shapes are the straps, which the
# abstract already gives as the VDD and VSS pins, and a blockage over them
# would cover the pins that the chip's bumps land on.
set kept {}
set section ""
set layer ""
set pin_shapes [dict create VDD 0 VSS 0]
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set section [lindex $words 1]
      set layer ""
    }
    OBS {
      set section OBS
      set layer ""
    }
    END {
      if {[lindex $words 1] eq $section || ($section eq "OBS" && [llength $words] == 1)} {
        set section ""
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
  }
  if {$section eq "OBS" && $layer eq "M9" && [lindex $words 0] in {LAYER RECT}} {
    continue
  }
  if {[dict exists $pin_shapes $section] && $layer eq "M9" && [lindex $words 0] eq "RECT"} {
    dict incr pin_shapes $section
  }
  lappend kept $line
}

# The supply pins must be the straps, one shape each
foreach net {VDD VSS} {
  if {[dict get $pin_shapes $net] != [dict get $straps $net] || [dict get $straps $net] == 0} {
    puts "Views: FAIL, the abstract gives $net [dict get $pin_shapes $net] shapes on M9 for [dict get $straps $net] straps"
    exit 1
  }
}

set file_name [file join $::env(VIEWS_DIR) gpm_array.lef]
set file [open $file_name w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "Views: wrote $file_name"
