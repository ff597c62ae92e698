read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)
set ::env(SIGNOFF_ROLE) $::env(REPORT_ROLE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

# worst path into the macro inputs, with the uncertainty that its clock pin takes
set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
set inputs [get_pins -of_objects $macros -filter "direction == input && name !~ clk*"]
puts "macro paths, $::env(REPORT_ROLE) corner, [llength $inputs] macro inputs"
report_checks -path_delay $::env(REPORT_PATH) -to $inputs -format full_clock_expanded -digits 4

# worst path into the enables of the SRAM port clock gates, a gating check
set gate_enables [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $macros -filter "name =~ clk*"]] -filter "direction == output"]] -filter "name == GATE"]
puts "SRAM clock gate enables, $::env(REPORT_ROLE) corner, [llength $gate_enables] enable pins"
if {[llength $gate_enables] == 0} {
  error "no SRAM clock gate found in front of the macro clock pins"
}
report_checks -path_delay $::env(REPORT_PATH) -to $gate_enables -format full_clock_expanded -digits 4
