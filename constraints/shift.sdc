# Scan shift mode constraints

# Units
set_cmd_units -time ps -capacitance fF

# Shift clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock
# Declare aclk on the output of the AXI clock gate as in func mode. scan_en holds
# the gate open, so aclk follows every clk edge here, and the AXI ports can count
# from the arrival at the AXI registers, which sit a gate's delay behind clk.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# Scan held on
# Hold scan_en high, because shift mode times only the chains, with every
# clock gate forced open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# AXI4-Lite, AXI reset and interrupt at half the shift period
set axi_inputs [get_ports {s_axi_* aresetn} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$aclk_outside -max [expr {0.5 * $clk_period}] $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max [expr {0.5 * $clk_period}] $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# Every other data port at half the shift period
set data_inputs [get_ports * -filter "direction == input && name != clk && name != scan_en && name !~ s_axi_* && name != aresetn"]
set data_outputs [get_ports * -filter "direction == output && name !~ s_axi_* && name != irq"]
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $data_inputs
set_input_delay {*}$clk_outside -min 0 $data_inputs
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $data_outputs
set_output_delay {*}$clk_outside -min 0 $data_outputs
