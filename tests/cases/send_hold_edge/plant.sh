#!/bin/sh
# deliberate bad input for the SEND hold checks of the testbench: a copy of the RTL whose hold
# starts one cycle late (F + 3) or one cycle early (F + 1)
set -eu
fault=$1
folder=$2
mkdir -p "$folder"
cp rtl/*.sv rtl/sky130/*.sv "$folder"/
case $fault in
late)
  sed -i -e 's/^  logic        header_open;$/&\n  logic        hold_late;\n  always_ff @(posedge clk) hold_late <= header_open | match_busy;/' \
    -e 's/(header_open | match_busy),$/(hold_late),/' "$folder/pxe.sv"
  test "$(diff rtl/pxe.sv "$folder/pxe.sv" | grep -c '^[<>]')" -eq 4
  echo "$folder/pxe.sv: send_hold taken through a flop, so the hold starts in cycle F + 3"
  ;;
early)
  sed -i 's/^  assign header_open = in_header /  assign header_open = new_header || in_header /' "$folder/pxe_rx.sv"
  test "$(diff rtl/pxe_rx.sv "$folder/pxe_rx.sv" | grep -c '^[<>]')" -eq 2
  echo "$folder/pxe_rx.sv: header_open also raised by new_header, so the hold starts in cycle F + 1"
  ;;
*)
  echo "unknown fault $fault" >&2
  exit 1
  ;;
esac
