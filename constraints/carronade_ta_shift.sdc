# Carronade-TA scan shift mode

# Times are in ps and capacitances in fF, as in the ASAP7 libraries.

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Scan enable
# scan_en is left free, so that the input delays below time the scan
# flip-flops' SE pins and the clock gates' test enables against scan_clk with
# this mode's 5 ns budget. Functional mode holds it at 0.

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
set outside [at_mean_arrival scan_clk]

# Every port at half the period
set inputs [get_ports {in_valid in_data[*] op_credit wb_* mr_valid mr_thread[*] mr_reg[*] mr_tag[*] mr_dword_en[*] mr_data[*] scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset
# rst_n is asynchronous at the pin and only reaches the first stage of
# reset_sync. Bound its wire to half a core period, as in functional mode, and
# drop the hold check, which a synchroniser does not need.
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
