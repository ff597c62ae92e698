# deliberate faults for the floorplan check: a south macro turned to R0 and rx_data[0] moved to the east edge;
# run.sh also drops a macro from the floorplan DEF, which takes the starting utilization out of range
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] turned to R0"
    break
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm "rx_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
place_pin -pin_name "rx_data\[0\]" -layer met3 -location [list [expr {[$die xMax] / 1000.0}] $y] -force_to_die_boundary
puts "fault: rx_data\[0\] moved to the east edge"

write_def $::env(FAULT_DEF)
