# Functional mode constraints

# Units
set_cmd_units -time ps -capacitance fF

# Core clock
set clk_period 892.857
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock
# Declare aclk on the output of the AXI clock gate, because the gate passes
# one clk pulse in two. It rises on clk edges 1 and 5 and falls on edge 2.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]
set aclk_period [expr {2 * $clk_period}]

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# Scan held off
# Hold scan_en low, because functional timing must not see the scan paths,
# the open clock gates or the disabled SRAM chip enables.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fake*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fake*]

# Design rules
set_max_transition 120 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Receive tones and symbol starts
set rx_inputs [get_ports rx_*]
set_input_delay {*}$clk_outside -max 400 $rx_inputs
set_input_delay {*}$clk_outside -min 0 $rx_inputs

# Transmit samples
set tx_inputs [get_ports tx_*]
set_input_delay {*}$clk_outside -max 490 $tx_inputs
set_input_delay {*}$clk_outside -min 0 $tx_inputs

# Corrected tones
set tone_outputs [get_ports out_*]
set_output_delay {*}$clk_outside -max 450 $tone_outputs
set_output_delay {*}$clk_outside -min 0 $tone_outputs

# AXI4-Lite
set_input_delay {*}$aclk_outside -max 800 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$aclk_outside -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$aclk_outside -max 800 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$aclk_outside -min 0 [get_ports s_axi_* -filter "direction == output"]

# AXI reset and interrupt
set_input_delay {*}$aclk_outside -max [expr {0.5 * $aclk_period}] [get_ports aresetn]
set_input_delay {*}$aclk_outside -min 0 [get_ports aresetn]
set_output_delay {*}$aclk_outside -max [expr {0.5 * $aclk_period}] [get_ports irq]
set_output_delay {*}$aclk_outside -min 0 [get_ports irq]

# Core reset, clock phase and scan
set control_inputs [get_ports {rst_n aclk_en scan_en scan_in*}]
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $control_inputs
set_input_delay {*}$clk_outside -min 0 $control_inputs
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
