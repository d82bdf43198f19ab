# Partition, MBIST mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mode
# Scan and test control are held off while the March test runs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# Every BIST collar selects the sequencer, so the macro pins are timed from
# the test command registers and the datapath's paths to them are left to
# functional mode. The register's QN is low when the collar selects the
# sequencer.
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
# The chains move data only in shift mode at 100 MHz, so they keep the shift
# budget and its ten cycles here. With scan_en low an SI pin is never captured,
# though the scan flops' SI checks stay live.
set_multicycle_path -setup 10 -from [get_ports scan_in*]
set_multicycle_path -hold 9 -from [get_ports scan_in*]
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]
