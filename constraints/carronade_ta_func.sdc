# Carronade-TA functional mode

# Times are in ps and capacitances in fF, as in the ASAP7 libraries.

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan enable
# The flow exports SCAN_EN_FREE and reads this file with scan_en left free, so
# that the shift paths are timed at the core clock and get hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
    # Hold scan_en low, since functional mode never shifts.
    set_case_analysis 0 [get_ports scan_en]
}

# Neighbour's driver and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has a typical view only, so its cell delay takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Intake, west edge
set_input_delay {*}$outside -max 625 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 625 [get_ports {in_ready in_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {in_ready in_credit[*]}]

# Operand out and credit, east edge
set_input_delay {*}$outside -max 440 [get_ports op_credit]
set_input_delay {*}$outside -min 0 [get_ports op_credit]
set_output_delay {*}$outside -max 440 [get_ports {op_valid op_data[*] op_thread[*] op_source[*] op_half op_last op_inst[*]}]
set_output_delay {*}$outside -min 0 [get_ports {op_valid op_data[*] op_thread[*] op_source[*] op_half op_last op_inst[*]}]

# ALU writeback, east edge
set_input_delay {*}$outside -max 500 [get_ports {wb_valid wb_thread[*] wb_reg[*] wb_dword_en[*] wb_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wb_valid wb_thread[*] wb_reg[*] wb_dword_en[*] wb_data[*]}]

# Message return, east edge
set_input_delay {*}$outside -max 500 [get_ports {mr_valid mr_thread[*] mr_reg[*] mr_tag[*] mr_dword_en[*] mr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mr_valid mr_thread[*] mr_reg[*] mr_tag[*] mr_dword_en[*] mr_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports mr_ready]
set_output_delay {*}$outside -min 0 [get_ports mr_ready]

# Scan ports at half the period
set_input_delay {*}$outside -max 625 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous at the pin and only reaches the first stage of
# reset_sync. Bound its wire to half a period so that the synchroniser stays
# next to the pin, and drop the hold check, which a synchroniser does not need.
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
