+define+FUNCTIONAL
+define+UNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/pxe_regs.sv
rtl/pxe_match.sv
rtl/pxe_sync.sv
rtl/sky130/pxe_clock_gate.sv
tests/rule_read_cycle_tb.sv
