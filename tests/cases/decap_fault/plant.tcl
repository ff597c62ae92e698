# deliberate faults for the decap check, in copies of the routed DEF and netlist: every second
# decap removed, one moved half a site, the fill of a 110 um square turned into decaps, and one
# decap connected in the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the square lies in the sequencer's half of the band, where the logic is sparsest
set core [$block getCoreArea]
set square_x0 [expr {[$core xMin] + round(0.85 * ([$core xMax] - [$core xMin]))}]
set square_y0 [expr {([$core yMin] + [$core yMax]) / 2 - 300 * $dbu}]
set square_x1 [expr {$square_x0 + 110 * $dbu}]
set square_y1 [expr {$square_y0 + 110 * $dbu}]

proc inside {inst} {
  lassign [$inst getLocation] x y
  expr {$x >= $::square_x0 && $x < $::square_x1 && $y >= $::square_y0 && $y < $::square_y1}
}

# decaps outside the square, fill inside it
set decaps {}
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *__decap_* $master]} {
    if {![inside $inst]} {
      lappend decaps $inst
    }
  } elseif {[regexp {__fill_(4|8)$} $master -> size] && [inside $inst]} {
    lappend fill [list $inst $size]
  }
}
if {[llength $decaps] < 3 || [llength $fill] == 0} {
  error "plant: [llength $decaps] decaps outside the square and [llength $fill] fill cells in it"
}

# every second decap
set kept {}
foreach {inst other} $decaps {
  odb::dbInst_destroy $inst
  if {$other ne ""} {
    lappend kept $other
  }
}
puts "fault removed [expr {[llength $decaps] - [llength $kept]}] of [llength $decaps] decaps"

# one decap half a site off the grid
set moved [lindex $kept 0]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth] / 2}] $y
puts "fault moved [$moved getName]"

# the square's fill turned into decaps
foreach item $fill {
  lassign $item inst size
  $inst swapMaster [$db findMaster sky130_fd_sc_hd__decap_$size]
}
puts [format "fault filled %d cells of the square at %.0f %.0f" [llength $fill] [expr {$square_x0 / $dbu}] [expr {$square_y0 / $dbu}]]
write_def $::env(FAULT_DEF)

# a decap connected in the netlist
set channel [open $::env(ROUTED_NETLIST)]
set text [read $channel]
close $channel
if {![regsub {\nendmodule\s*$} $text "\n sky130_fd_sc_hd__decap_8 decap_fault (.VPWR(decap_fault_net));\nendmodule\n" text]} {
  error "plant: no endmodule at the end of $::env(ROUTED_NETLIST)"
}
set channel [open $::env(FAULT_NETLIST) w]
puts -nonewline $channel $text
close $channel
puts "fault connected decap_fault"
