8bf644076304a75cc453329366a53506f25cff7dbe8f6822baf01cf1ebdd2de7  rtl/gpm_array.sv
cc63198648741c7d3ac4711fe091650c2c5c016a7536be8f83c5464e521a63d1  rtl/gpm_buffers.sv
f38097a347cd58c250ced853e6d2632b3ec0d0549645478c3bbfdab0151ad9aa  rtl/gpm_clock_gate.sv
1c367c9c010a98abdb9c4b1d7c61520f5d869475e39a6a28acd3e369cbf1aacf  rtl/gpm_clock_mux.sv
ef3d62d1591b460e9ca12be209779ac9e2f4e4843ee82a30fc951eb35ff393a9  rtl/gpm_lane.sv
0f72db36cb2e2a75d1ecec4fb8c4bfcb535685f93086248b5f8d21bc77e5661f  rtl/gpm_rank.sv
55be6115dc917a9b423bfe6840391dc92c4e3e1fe257a092defcb5891277457f  rtl/gpm_regs.sv
317de85faa9430abe772b4c379208ca0a9eea14cb39e4401f8ac10402a3db704  rtl/gpm_reset_sync.sv
43a8c3bf0c0a9387627bb295c3397f33c64f767a67c88203d44999c621cc3cfb  rtl/gpm_sequencer.sv
7ed9edb269d85e07d76dbce04a51e88bd49f808c983661f08509a81d41daa018  rtl/gpm_sram_256x128.sv
d4e32485ee24623b869dcad4706cfc311861e09839150835b4b69c02eb4c6364  rtl/gpm_sram_256x64.sv
c6916194d8b67fa2569f84e78881c9231c059df1ecf19fe7e0b7ac9190e9d9e5  rtl/gpm_weight_gen.sv
