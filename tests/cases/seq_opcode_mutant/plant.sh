#!/bin/sh
# deliberate bad input for the sequencer opcode test: a copy of the sequencer whose error
# logic takes the inverted match of the opcode case, so the error bit is set by a known
# opcode and left as it was by an unknown one, while the state still follows the case
set -eu
folder=$1
mkdir -p "$folder"
cp rtl/pxe_seq.sv "$folder"/
sed -i -e "/^            default: begin\$/,/^            end\$/ {/^              error <= 1'b1;\$/d}" \
  -e 's/^          case (opcode)$/          if (opcode == OPCODE_STOP || opcode == OPCODE_SEND || opcode == OPCODE_WAIT || opcode == OPCODE_DELAY || opcode == OPCODE_LOOP) begin\n            error <= 1'"'"'b1;\n          end\n&/' \
  "$folder/pxe_seq.sv"
test "$(diff rtl/pxe_seq.sv "$folder/pxe_seq.sv" | grep -c '^[<>]')" -eq 4
echo "$folder/pxe_seq.sv: the error bit is set on a match of a known opcode, not on the default"
