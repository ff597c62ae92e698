source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# as the finishing stage writes its netlist, without fill, taps and decap cells
write_verilog -remove_cells [concat $filler_cells $tap_master [dict keys $decap_cells]] $::env(NETLIST_OUT)
