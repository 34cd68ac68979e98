# Parasitics of the hand-off SPEF on the hand-off DEF

# Read the views as a chip that places the block from its DEF would: the
# kit's LEFs and typical libraries, the SRAM views, the DEF and the SPEF
set def $::env(DEF_ANNOTATION_DEF)
set spef $::env(DEF_ANNOTATION_SPEF)
puts "DEF annotation: $def with $spef"

proc def_annotation_fail {message} {
  puts "DEF annotation: FAIL, $message"
  exit 1
}

foreach {command files} [list read_liberty $::env(DEF_ANNOTATION_LIBS) read_lef $::env(DEF_ANNOTATION_LEFS) \
                           read_def [list $def] read_spef [list $spef]] {
  if {![llength $files]} {
    def_annotation_fail "no files to $command"
  }
  foreach file $files {
    if {![file readable $file]} {
      def_annotation_fail "cannot read $file"
    }
    if {[catch {$command $file} message]} {
      def_annotation_fail "$command $file: $message"
    }
  }
}

# Every driver with a load must carry the SPEF's parasitics
source [file join [file dirname [file dirname [file normalize [info script]]]] parasitic_annotation.tcl]
if {[catch {parasitic_annotation} annotation]} {
  def_annotation_fail $annotation
}
set loaded [dict get $annotation loaded]
puts "DEF annotation: [dict get $annotation unannotated] drivers without parasitics, [llength $loaded] of them with\
  a load, [dict get $annotation partial] with parasitics on part of their net"
if {[llength $loaded] || [dict get $annotation partial]} {
  foreach name [lrange $loaded 0 4] {
    puts "DEF annotation:   without parasitics: $name"
  }
  def_annotation_fail "the SPEF does not reach every loaded net of the DEF"
}
puts "DEF annotation: PASS"
