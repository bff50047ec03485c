source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# The flow leaves scan_en free (SCAN_EN_FREE in its environment), so that the shift paths between scan flops get hold
# repair too. Functional analysis holds it low.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x128 has only a typical view, so it gets twice the cell derate, and its setup and hold checks take 10%
# (55 ps each); the timer applies the early check derate to hold, so hold takes an early value above 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# drivers and loads
# Every neighbour drives a port from a register or a buffer of about this strength.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# A neighbour's input buffer (0.5 fF) and about 20 um of wire to it.
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# operation stream
set_input_delay {*}$outside -max 500 [get_ports {op_valid op_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]

# alu operands and results
set_input_delay {*}$outside -max 400 [get_ports {alu_opd_ready alu_res_*}]
set_input_delay {*}$outside -min 0 [get_ports {alu_opd_ready alu_res_*}]
set_output_delay {*}$outside -max 400 [get_ports {alu_opd_valid alu_opd_data[*] alu_opd_ctrl[*]}]
set_output_delay {*}$outside -min 0 [get_ports {alu_opd_valid alu_opd_data[*] alu_opd_ctrl[*]}]

# texture request and return
set_input_delay {*}$outside -max 650 [get_ports {tex_req_ready tex_ret_*}]
set_input_delay {*}$outside -min 0 [get_ports {tex_req_ready tex_ret_*}]
set_output_delay {*}$outside -max 650 [get_ports {tex_req_valid tex_req_data[*] tex_req_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tex_req_valid tex_req_data[*] tex_req_tag[*]}]

# reset
# rst_n comes straight from the cluster's reset register beside the south edge, so 50 ps covers its clock to output.
# It also gates op_ready, alu_opd_valid and tex_req_valid at the pins, and tex_req_valid keeps 650 ps for its far side.
set_input_delay {*}$outside -max 50 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
# Scan data carries nothing in this mode. The ports get half the period so that none is left without a delay.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# scan_en is static here. Where the flow leaves it free, it arrives at the edge, so that its tree of some 14,000 loads
# is not held to a functional budget.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
