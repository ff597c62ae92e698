#!/bin/sh
# deliberate bad input for the rule read check: a copy of the RTL whose rule reads are one
# cycle longer than other accesses (stall), or whose rule word reaches the response one
# cycle late (late)
set -eu
fault=$1
folder=$2
mkdir -p "$folder"
cp rtl/*.sv rtl/sky130/*.sv "$folder"/
case $fault in
stall)
  sed -i -e 's/^  logic         register_read;$/&\n  logic         rule_wait;/' \
    -e '/^        STATE_SELECT: begin$/,/^        end$/ s/state <= STATE_ACCESS;/state <= (rule_space \& !rule_wait) ? STATE_SELECT : STATE_ACCESS;/' \
    -e 's/^  \/\/ access sequence$/&\n  always_ff @(posedge clk or negedge rst_n) rule_wait <= !rst_n ? 1'"'"'b0 : (state == STATE_SELECT) \& !rule_wait;/' \
    "$folder/pxe_regs.sv"
  test "$(diff rtl/pxe_regs.sv "$folder/pxe_regs.sv" | grep -c '^[<>]')" -eq 4
  echo "$folder/pxe_regs.sv: rule and staging accesses wait one more cycle in STATE_SELECT"
  ;;
late)
  sed -i "/^      rule_word <= 32'h0;\$/,/^      rule_word <= rule_read_data;\$/ s/state == STATE_SELECT/state == STATE_ACCESS/" "$folder/pxe_regs.sv"
  test "$(diff rtl/pxe_regs.sv "$folder/pxe_regs.sv" | grep -c '^[<>]')" -eq 2
  echo "$folder/pxe_regs.sv: the rule word is taken in STATE_ACCESS, one edge late"
  ;;
*)
  echo "unknown fault $fault" >&2
  exit 1
  ;;
esac
