# Flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set top_module reggiano
set corner_tags {slow SS fast FF}
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICGx*DC_*}

# Layers
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
# The outline was fixed at RTL freeze: release 1.0's core and die, derived in doc/floorplan.rst
# from its netlist at a starting utilization of 52%, a core 1.2 times as tall as wide and a die
# of the same ratio around it. Later netlists keep it, so that macros and pins stay where they are.
set core_box {2.160 2.430 250.344 300.240}
set die_box {0 0 252.504 302.940}
set core_aspect 1.2
set core_utilization 0.52
set die_aspect 1.2
set core_margin 2.16
# Release 1.0's macro origins (um) and orientations, by master and rank of instance name, as the script places them
set release_macros {
  fakeram7_2048x39  {{2.160 133.632 MY} {34.506 133.632 R0} {54.836 133.632 MY}}
  fakeram7_256x256  {{2.160 13.248 MY} {77.146 13.248 MY} {152.098 13.248 MY}}
  fakeram_256x128   {{60.426 13.248 R0} {135.378 13.248 R0} {210.330 13.248 R0}}
  fakeram_256x64    {{233.624 258.240 R0}}
  fakeram7_128x64   {{233.624 234.624 R0}}
  fakeregfile_64x64 {{241.983 204.624 R0} {241.983 174.624 R0}}
}
set tap_distance 25
set macro_halo 2.0
set history_channel 12.0
set slice_channel 25.0
set axi_band_height 10.8
set narrow_gap 14.0

# Scan
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_en_port scan_en
set scan_chain_count 8
set scan_buffer BUFx2_ASAP7_75t_R
set synchronizer_pattern *synchron*

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 runs across M6 and M8, which both run horizontally, so that every M6 strap is fed each 8.3 um.
# The kit allows M7 no wider than 0.544 um, so the pairs stand close, and one lies over the east register files.
set m7_strap {width 0.544 spacing 0.512 pitch 8.32 offset 8.0}
# The M8 pairs are centred in the core. The east M9 pair lies over the east FFT register files, which draw
# the most current for their area, so that both rails reach them without a run along M8.
set m8_strap {width 1.6 spacing 1.6 pitch 12.5 offset 3.0}
set m9_strap {width 4.0 spacing 2.0 pitch 25.0 offset 13.0}
# Over the macros, M5 to M7 stand wider or denser than in the core, because each FFT register file draws
# over 8 mW into 234 um2, and the core straps alone dropped 15 mV between its pins and M8.
set macro_m5_strap {width 0.312 spacing 0.072 pitch 2.16 offset 0.3}
set macro_m6_strap {width 0.544 spacing 0.096 pitch 2.7 offset 0.5}
set macro_m7_strap {width 0.544 spacing 0.512 pitch 4.16 offset 0.5}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# Placement
set place_density 0.60

# Clock tree
# Release 1.0's aim of 35 ps left the routed register clock pins at 15 to 37 ps at SS, well under both
# revisions' limits (80 and 60 ps). An aim of 50 ps with smaller buffers reaches 53.5 ps at SS once routed,
# under 54 ps, revision B's repair target. A BUFx12 left the SRAM clock pins at 54 to 61 ps, so those
# buffers are one size larger. The SRAM clocks are taken two buffer levels above their nearest leaf.
set clock_buffer BUFx12_ASAP7_75t_R
set clock_buffer_list {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_wire_layer M5
set clock_max_skew 30
set clock_sink_slew 50
set sram_clock_buffer BUFx16f_ASAP7_75t_R
set sram_clock_levels_up 2

# Timing repair
# The setup margin covers the global route's estimate, which read the SRAM write data up to 13 ps
# better than the routed wires, and the hold margin the timers' gap on the same wires (run record 05).
set setup_margin 15
set hold_margin 1
# Before routing, data transitions are repaired to the constraints' 120 ps. On the extracted wires
# the routed stage repairs them to revision B's 90 ps less 8%, or 82.8 ps, the target of revision B's
# own repair, so that buffers stand only where the routed wires need them.
set routed_max_transition 90
set routed_slew_margin 8
set routed_rounds 3
set hold_pad_cell HB1xp67_ASAP7_75t_R

# Routed clock repair
# On the extracted wires the routed stage also resizes the drivers of clock nets to revision A's
# clock-path limit of 80 ps less the same 8%, or 73.6 ps, at every pin of the tree, buffers' inputs included.
set routed_clock_max_transition 80

# Routing
set layer_adjustment 0.25

# Fill
set fill_cells [concat {*}[lmap vt {R L SL} { lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $vt } }]]

# Spares
# Pitch in x and y (um) and the share of groups with a flop (1 in flop_every) for each region,
# from the survey of free gaps in run record 07. The expected counts are the plan's.
# A flop may stand up to 8 um from its group's centre, where it serves the most registers within
# the coverage bar through a clock leaf net within reach, as make spare-report measures them.
set spare_min_gap_sites 25
set spare_search_um 15
set spare_flop_search_um 8
set spare_clock_reach_um 10
set spare_bar_um 25
set spare_plan {
  axi      {12.5 10.8 2}
  channel0 {21.0 12.0 2}
  channel1 {21.0 12.0 2}
  channel2 {21.0 12.0 2}
  tone     {12.5 16.0 1}
  rest     {20.0 20.0 1}
  north    {20.0 20.0 1}
}
set spare_expected_groups {
  axi      {20 10}
  channel0 {7 4}
  channel1 {7 4}
  channel2 {7 4}
  tone     {40 40}
  rest     {4 4}
  north    {72 72}
}
