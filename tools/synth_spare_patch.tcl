# Synthesis of a metal ECO's patch onto the spare cells' masters

# Arguments: output folder, which holds spare_masters.txt, the masters that
# the layout's free spares have, and the patch's source and top
lassign $argv out_dir source top
if {$top eq ""} {
  error "usage: gatesyn tools/synth_spare_patch.tcl OUT_DIR SOURCE TOP"
}
file mkdir $out_dir/reports
puts "synthesizing $top onto the spare masters into $out_dir"
set_thread_count 4

# Slow-corner views of the flavours that the spares have
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT} {
  foreach family {INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
  }
}

# Only the spares' masters may be chosen
set file [open $out_dir/spare_masters.txt]
set masters [split [string trim [read $file]]]
close $file
if {![llength $masters]} {
  error "no spare masters in $out_dir/spare_masters.txt"
}
puts "spare masters: $masters"
set_dont_use [get_lib_cells *]
unset_dont_use $masters

# The patch has no clock and is built for the fewest cells
read_rtl -top $top $source
synthesize -effort high -goal area -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/reports/cells.rpt
report_results
puts "wrote $out_dir/$top.v"
