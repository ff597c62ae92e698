set views $::env(VIEWS_DIR)
set mode $::env(SDC_MODE)

# every corner, as the flat file was written
set corners {}
foreach {corner role cell_lib} $::env(SDC_CORNERS) {
  lappend corners $corner
}
define_corners {*}$corners
foreach {corner role cell_lib} $::env(SDC_CORNERS) {
  read_liberty -corner $corner $cell_lib
  read_liberty -corner $corner $::env(ARC_SRAM_LIB)
}
read_verilog $views/pxe.v
link_design pxe

if {$::env(SDC_SIDE) eq "source"} {

  # the project's constraints with the routed clock tree and no sign-off corner for the
  # derates
  foreach corner $corners {
    read_spef -corner $corner $views/pxe_$corner.spef
  }
  unset -nocomplain ::env(SIGNOFF_ROLE)
  set ::clock_tree_built $::env(VIEWS_ROUTED)
  read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]

} else {

  read_sdc $views/pxe_$mode.sdc

}

write_sdc -no_timestamp $::env(SDC_OUT)
