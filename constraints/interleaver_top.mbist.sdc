# Top, MBIST mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mode
# Scan and test control are held off while the March test runs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The two table collars of the top select the sequencer, so their macro pins
# are timed from the test command registers and the datapath's paths to them
# are left to functional mode. The register's QN is low when the collar
# selects the sequencer.
# The select rises with the sequencer's lead command, which carries no operation
# (each collar asserts this), and falls after the last one, so no read or write
# comes in a cycle in which it switches.
set_case_analysis 0 [get_pins *collar_select_reg/QN]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The table SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

set outside [at_mean_arrival clk]

# SISO lanes, south edge
set lane_inputs [get_ports {lane_wr_valid* lane_wr_value* lane_rd_en* lane_rd_offset* lane_start lane_dir lane_block}]
set lane_outputs [get_ports {lane_wr_ready* lane_rd_data* lane_rd_valid* lane_done}]
set_input_delay {*}$outside -max 400 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 400 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# LLR bus, north in and south out
set_input_delay {*}$outside -max 500 [get_ports llr_in*]
set_input_delay {*}$outside -min 0 [get_ports llr_in*]
set_output_delay {*}$outside -max 500 [get_ports llr_out*]
set_output_delay {*}$outside -min 0 [get_ports llr_out*]

# configuration and status streams, west edge
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]
set_input_delay {*}$outside -max 550 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 550 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# reset and test, west edge
# The reset is registered at its pin like the configuration stream, and takes
# that budget.
set_input_delay {*}$outside -max 550 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# The chains move data only in shift mode at 100 MHz, so they keep the shift
# budget and its ten cycles here. With scan_en low an SI pin is never captured,
# though the scan flops' SI checks stay live.
set_multicycle_path -setup 10 -from [get_ports scan_in*]
set_multicycle_path -hold 9 -from [get_ports scan_in*]
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]
