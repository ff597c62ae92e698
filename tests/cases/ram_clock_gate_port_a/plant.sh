#!/bin/sh
# deliberate bad input for the IHP SRAM clock gate test: a copy of the IHP wrapper whose macro
# clock gate takes port A's select alone, so a cycle with port B alone selected leaves the
# macro's clock stopped
set -eu
folder=$1
mkdir -p "$folder"
cp rtl/ihp/pxe_ram_512x64.sv "$folder"/
sed -i -e 's/^    \.enable      (macro_enable),$/    .enable      (a_enable),/' "$folder/pxe_ram_512x64.sv"
test "$(diff rtl/ihp/pxe_ram_512x64.sv "$folder/pxe_ram_512x64.sv" | grep -c '^[<>]')" -eq 2
echo "$folder/pxe_ram_512x64.sv: the macro clock gate is enabled by a_enable alone"
