# Parasitics of the hand-off SPEF on the hand-off DEF

# Read the views as a chip that places the block from its DEF would: the
# kit's LEFs and typical libraries, the SRAM views, the DEF and the SPEF
set def $::env(DEF_ANNOTATION_DEF)
set spef $::env(DEF_ANNOTATION_SPEF)
puts "DEF annotation: $def with $spef"

proc def_annotation_fail {message} {
  foreach line [split $message "\n"] {
    puts "DEF annotation: FAIL, $line"
  }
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
puts "DEF annotation: [dict get $annotation unannotated] drivers without parasitics,\
  [llength [dict get $annotation loaded]] of them with a load, [dict get $annotation partial] with parasitics on part\
  of their net"
puts "DEF annotation: PASS"
