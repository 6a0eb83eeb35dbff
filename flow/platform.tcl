# ASAP7 views

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir build/lib

# Standard cells in three threshold flavours
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

# Liberty by corner, gzipped sets unpacked by make into build/lib
proc corner_libraries {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files $::library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib
    }
    lappend files $::library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib
    lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set corner_names {ss ff}
set libraries(ss) [corner_libraries SS]
set libraries(ff) [corner_libraries FF]
set libraries(tt) [corner_libraries TT]

# Kit memories, typical view only
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set hard_blocks {}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}
set memory_clock_pin_names {clk wclk rclk}

# Memory clock chains, placed just outside the memories' pin edge, in um
set memory_clock_stages 3
set memory_clock_buffer_offset 2.0

# Buffer that drives the memory inputs of one channel, placed this far below the channel's mouth, in um
set memory_channel_buffer BUFx4_ASAP7_75t_R
set memory_channel_buffer_rise 1.0

# Slew limit of every cell pin in the kit's Liberty, in ps
set library_max_transition 320

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and scan and clock gate cells are placed only on purpose.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}

# Flops, ties and buffers
set flop_vt L
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

# Clock tree buffers, LVT for the shortest insertion delay
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
