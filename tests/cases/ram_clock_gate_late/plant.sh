#!/bin/sh
# deliberate bad input for the SRAM clock gate test: a copy of the sky130 wrapper whose four
# port clock gates take their port's select registered once, so each gate opens one cycle
# after the cycle that the select is for
set -eu
folder=$1
mkdir -p "$folder"
cp rtl/sky130/pxe_clock_gate.sv rtl/sky130/pxe_ram_512x64.sv "$folder"/
sed -i -e 's/^  logic hi_b_clk;$/&\n  logic a_enable_late = 1'"'"'b0;\n  logic b_enable_late = 1'"'"'b0;\n\n  always_ff @(posedge clk) begin\n    a_enable_late <= a_enable;\n    b_enable_late <= b_enable;\n  end/' \
  -e 's/^    \.enable      (\([ab]\)_enable),$/    .enable      (\1_enable_late),/' \
  "$folder/pxe_ram_512x64.sv"
test "$(diff rtl/sky130/pxe_ram_512x64.sv "$folder/pxe_ram_512x64.sv" | grep -c '^[<>]')" -eq 15
echo "$folder/pxe_ram_512x64.sv: each port clock gate is enabled by the select of the cycle before"
