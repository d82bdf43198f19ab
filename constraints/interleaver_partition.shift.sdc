# Partition, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mode
# Shift holds scan_en and test_mode high, so every clock gate is open and the
# macros are idle.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

set outside [at_mean_arrival clk]

# south edge, lane ports behind the top's port buffers
set lane_inputs [get_ports {lane_wr_valid* lane_wr_value* lane_rd_en* lane_rd_offset*}]
set lane_outputs [get_ports {lane_wr_ready* lane_rd_data* lane_rd_valid*}]
set_input_delay {*}$outside -max 450 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 450 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
# The shared lane controls reach all four partitions from one top port at the middle
# of the south edge, so the top keeps 150 ps for their buffer tree, and at least 30 ps
# of that tree at the fast corner counts for hold.
set lane_controls [get_ports {lane_start lane_dir lane_block}]
set_input_delay {*}$outside -max 550 $lane_controls
set_input_delay {*}$outside -min 30 $lane_controls

# LLR pass-through, north in and south out
set_input_delay {*}$outside -max 550 [get_ports llr_in*]
set_input_delay {*}$outside -min 0 [get_ports llr_in*]
set_output_delay {*}$outside -max 550 [get_ports llr_out*]
set_output_delay {*}$outside -min 0 [get_ports llr_out*]

# north edge, write spine
set spine_inputs [get_ports {bcast* spine_done start_enable}]
set spine_outputs [get_ports {wr_req* res_valid* res_bank* res_tag* banks_idle}]
set_input_delay {*}$outside -max 620 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 720 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
# Grants run from the pin through one gate into the lane ready flops at the
# south edge, so the partition keeps a larger share here.
set_input_delay {*}$outside -max 450 [get_ports grant*]
set_input_delay {*}$outside -min 0 [get_ports grant*]

# north edge, reset, table reload and MBIST
# The reset input also closes the lane ready flops at the south edge a cycle ahead of
# the second stage, so it keeps the broadcast's share of the cycle.
set_input_delay {*}$outside -max 620 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set control_inputs [get_ports {prm_valid prm_addr* prm_data* mbist_cmd* mbist_chain_shift}]
set_input_delay {*}$outside -max 720 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 720 [get_ports mbist_chain_out]
set_output_delay {*}$outside -min 0 [get_ports mbist_chain_out]

# test
set_input_delay {*}$outside -max 720 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 4500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
