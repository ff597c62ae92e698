# one unit alone, with the cells, register rules and slow corner of synth.tcl
# arguments: out top sdc sources..
lassign $argv out top sdc
set sources [lrange $argv 3 end]
set pdk $env(PDK_ROOT)

set_thread_count 4

set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_dont_use {
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

read_rtl -top $top $sources
read_sdc $sdc

set goal balanced
if {[info exists env(UNIT_GOAL)] && $env(UNIT_GOAL) ne ""} {
    set goal $env(UNIT_GOAL)
}
synthesize -goal $goal -stages $out/stages

write_netlist $out/unit.v
write_reference -findings $out/unit.ref.findings $out/unit.ref.v
write_register_record $out/unit.registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
