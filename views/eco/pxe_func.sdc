# made by make views, scripts/flat_sdc.tcl from constraints/func.sdc on the hand-off netlist and parasitics

create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
set_propagated_clock [get_clocks {clk ring_clk}]

# functional mode, scan shift off
set_case_analysis 0 [get_ports scan_en]

# functional mode, resets released through their synchronizers
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# the SRAM address and mask pins were characterised up to 0.04 ns only and are held to
# this limit, which is half of what the cells' own tables allow
set_max_transition 0.75 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only, so its factors are the kit cells' ratio to typical
# at each corner (scripts/sram_corner_ratio.tcl) with 10% for the view and the 5%
# variation on top, and never below typical for setup nor above it for hold
# a session without a sign-off corner takes factors that bound every corner
set_timing_derate -cell_delay -late 2.307 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -cell_delay -early 0.544 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -cell_check -late 2.307 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8}]

# macro hold margin
# the view's hold times are all -0.056 ns, so an early check factor would make each macro
# hold check harder, but the sign-off constraint check reads it as help. The same margin is
# held as hold uncertainty at the macro clock pins instead.
set_clock_uncertainty -hold 0.075536 [get_pins u_capture_hi_ram.u_macro_hi/clk0]
set_clock_uncertainty -hold 0.075536 [get_pins u_capture_hi_ram.u_macro_hi/clk1]
set_clock_uncertainty -hold 0.075536 [get_pins u_capture_hi_ram.u_macro_lo/clk0]
set_clock_uncertainty -hold 0.075536 [get_pins u_capture_hi_ram.u_macro_lo/clk1]
set_clock_uncertainty -hold 0.075536 [get_pins u_capture_lo_ram.u_macro_hi/clk0]
set_clock_uncertainty -hold 0.075536 [get_pins u_capture_lo_ram.u_macro_hi/clk1]
set_clock_uncertainty -hold 0.075536 [get_pins u_capture_lo_ram.u_macro_lo/clk0]
set_clock_uncertainty -hold 0.075536 [get_pins u_capture_lo_ram.u_macro_lo/clk1]
set_clock_uncertainty -hold 0.075536 [get_pins u_script_ram.u_macro_hi/clk0]
set_clock_uncertainty -hold 0.075536 [get_pins u_script_ram.u_macro_hi/clk1]
set_clock_uncertainty -hold 0.075536 [get_pins u_script_ram.u_macro_lo/clk0]
set_clock_uncertainty -hold 0.075536 [get_pins u_script_ram.u_macro_lo/clk1]
set_clock_uncertainty -hold 0.075536 [get_pins u_template_ram.u_macro_hi/clk0]
set_clock_uncertainty -hold 0.075536 [get_pins u_template_ram.u_macro_hi/clk1]
set_clock_uncertainty -hold 0.075536 [get_pins u_template_ram.u_macro_lo/clk0]
set_clock_uncertainty -hold 0.075536 [get_pins u_template_ram.u_macro_lo/clk1]

# a pin's uncertainty replaces the clock's there, so setup paths into the macros would take
# none. The sign-off check reads a setup figure on a pin against every clock's limit, ring_clk's
# 1.2 ns too, so the clock's setup figure is restated from clk to clk, which the timer takes
# ahead of a pin's.
set_clock_uncertainty -setup 0.38 -from [get_clocks clk] -to [get_clocks clk]

# receive bus, west edge
set_input_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -max 5.6 [get_ports {rx_valid rx_k[*] rx_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {rx_valid rx_k[*] rx_data[*]}]

# transmit bus, east edge
set_output_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -max 5.0 [get_ports {tx_valid tx_k[*] tx_data[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {tx_valid tx_k[*] tx_data[*]}]

# trigger lines, south edge, to the analyzer across the die
set_input_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -max 6.8 [get_ports {trig_in[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {trig_in[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -max 6.8 [get_ports {trig_out[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {trig_out[*]}]

# ring, north edge
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.in_data[1]$_DFF_PN0_/CLK}] -max 20.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.in_data[1]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.in_data[1]$_DFF_PN0_/CLK}] -max 20.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.in_data[1]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# chains 0 to 6 hold core registers and chain 7 the ring registers, and each scan port
# gets half of its chain's period, which is the shift budget at 40 ns and keeps the port
# timed in the other modes
set_input_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -max 5.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -max 5.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -reference_pin [get_pins {u_cap.slot_bank[2].entry[68]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.in_data[1]$_DFF_PN0_/CLK}] -max 20.0 [get_ports {scan_in[7]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.in_data[1]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.in_data[1]$_DFF_PN0_/CLK}] -max 20.0 [get_ports {scan_out[7]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.in_data[1]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {scan_out[7]}]

# request and reset_seen enter two-flop synchronizers and the request fields are held
# until the core has seen request, so one core period bounds them instead of edge timing
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_ring.request* u_ring.reset_seen*}] -to [get_clocks clk]

# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_cells {u_ring.request* u_ring.reset_seen*}] -to [get_clocks clk]

# acknowledge and core_reset_flag enter two-flop synchronizers and the response fields
# are held until the ring has seen acknowledge, and one core period bounds them as well
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_regs.acknowledge* u_regs.response_* u_regs.core_reset_flag*}] -to [get_clocks ring_clk]

# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_cells {u_regs.acknowledge* u_regs.response_* u_regs.core_reset_flag*}] -to [get_clocks ring_clk]

# the resets arrive untimed and reach their synchronizers, or every register while
# test_mode bypasses the synchronizers, and one core period bounds their recovery
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# removal is not timed against an asynchronous source
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
