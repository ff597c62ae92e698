set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow session.tcl]

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# the clock leaves that take the new sinks: load, slew and the latency of their sinks at ss
set leaves {clknet_leaf_686_clk clknet_leaf_461_clk clknet_leaf_715_clk}
proc report_leaves {title} {
  set channel [open $::env(RESULTS_DIR)/reports/leaves.txt a]
  foreach leaf $::leaves {
    set net [get_nets $leaf]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    puts $channel [format "%s %s driver slew %.3f ns" $title $leaf [get_property $driver slew_max]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      puts $channel [format "%s   %s arrival %.3f ns slew %.3f ns" $title [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
  }
  close $channel
  foreach leaf $::leaves {
    report_net -digits 4 $leaf
  }
}
file delete $reports/leaves.txt
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(INPUT_DB)].$corner.spef
}
report_leaves start

# netlist patch, with the global router following the changed nets
global_route -start_incremental
source [file join [file dirname [file normalize [info script]]] patch.tcl]

# the changed nets lose their old wires and are routed again; no cell moves, so the rest keep theirs
set rerouted {}
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

# checks of the routed change
check_placement
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt

# the spares of the change, for the spare check
set channel [open $::env(RESULTS_DIR)/spares_used.txt w]
puts $channel [join $used_spares "\n"]
close $channel

# wire of each rerouted net
set channel [open $reports/rerouted.txt w]
puts $channel "net length_um"
foreach net $rerouted {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire getLength]
  }
  puts $channel [format "%s %.1f" [$net getName] [microns $length]]
}
close $channel

# database, DEF and netlist before any extraction, which drops the router's patches
save_stage
set physical_cells [concat $filler_cells $tap_master [dict keys $decap_cells]]
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/$::env(STAGE).v

# timing on the extracted wires of each corner
extract_corners $::env(RESULTS_DIR)/$::env(STAGE)
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_leaves changed
foreach net $rerouted {
  report_net -digits 3 [$net getName]
}
foreach pin {spare_i25_dff_0/D spare_i34_dff_0/D spare_i32_dff_0/D {u_regs.response_data[2]$_DFF_PN0_/D}
    {u_tx.tx_data[10]$_DFF_PN0_/D}} {
  foreach {corner delay} {slow max fast min} {
    report_checks -to $pin -path_delay $delay -corner $corner -digits 3 -fields {slew cap fanout}
  }
}
foreach pin {spare_i25_dff_0/Q spare_i34_dff_0/Q spare_i32_dff_0/Q} {
  report_checks -from $pin -path_delay max -corner slow -digits 3 -fields {slew cap fanout}
}
report_design_area
