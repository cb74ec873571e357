# Synthesis of the block

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Pin the thread count
set_thread_count 8

# Read the slow corner, RVT first for the units and the flops
puts "synthesis: reading the slow-corner libraries"
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}

# Read the macros last, as black boxes from their Liberty
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells without a scan twin, latches, thin cells and the other flavours of flops and gates
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
  ICGx*DC_* TIEHI*_L TIEHI*_SL TIELO*_L TIELO*_SL
}

# Read the design
puts "synthesis: reading [llength $rtl_files] RTL files, top $top"
read_rtl -top $top -parameter TERMS=3 {*}$rtl_files

# Name the resets
set_reset_inputs {rst_n aresetn}

# Keep every register and store it as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks with the kit's ICG where enables allow
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# Read the functional constraints
puts "synthesis: reading constraints/func.sdc"
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Time the ports against ideal clocks, because their budgets count from the
# mean register clock arrival, so the depth of the tree cancels there.
set_clock_latency 0 [all_clocks]

# Build, keeping the inner stages for the equivalence check
puts "synthesis: building the netlist"
synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt

# Write the netlist
write_netlist $out_dir/1_synth.v
puts "synthesis: wrote $out_dir/1_synth.v"

# Write the hints of the equivalence check, which clock gating makes necessary
write_hints $out_dir/hints
puts "synthesis: wrote $out_dir/hints"
