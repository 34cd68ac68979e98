# Synthesis settings of the block

# The block and the register-map patch of the ECO both read these settings,
# because the patch must be made as the block was.

set_thread_count 4

# Slow-corner cells. LVT comes first and gives the flops, which gave 4% fewer cells
# than RVT flops at about the same slack.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {LVT RVT SLVT}
foreach flavour $flavours {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
  }
}

# Keep out the platform's thin cells, flops without a scan twin, scan flops and latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}

# Take every flop from the first flavour
foreach flavour [lrange $flavours 1 end] {
  set suffix [dict get {RVT R LVT L SLVT SL} $flavour]
  set_dont_use [list DFF*_ASAP7_75t_$suffix]
}

# Registers keep their names and stored values, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
