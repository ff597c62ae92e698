# setup figure at the macro clock pins
# the derates set only the hold margin on these pins. They also take ring_clk's 1.2 ns setup
# figure, because the constraint check reads a pin's setup figure against every clock. Only clk
# reaches them, and its paths keep 0.38 ns from the clk-to-clk figure, which the timer applies first.
if {$kit eq "sky130"} {
    set macro_setup_uncertainty 1.2
    set macro_cells [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
    foreach pin [get_pins -of_objects $macro_cells -filter "direction == input && name =~ clk*"] {
        if {[llength [get_nets -quiet -of_objects $pin]] > 0} {
            set_clock_uncertainty -setup $macro_setup_uncertainty $pin
        }
    }
}
