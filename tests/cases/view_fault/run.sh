#!/bin/sh
# the views check must fail on an abstract with a moved pin, on parasitics that lack a net and
# on functional constraints with a wrong receive budget, naming each of them
set -u
views=$1
folder=$2
rm -rf "$folder"
mkdir -p "$folder/views"
for file in "$views"/*; do
  ln -s "$(realpath "$file")" "$folder/views/"
done
rm "$folder/views/pxe.lef" "$folder/views/pxe_ss_100C_1v60.spef" "$folder/views/pxe_func.sdc"

# rx_data[0] moved 10 um north along the west edge
awk '$1 == "PIN" { pin = $2 } pin == "rx_data[0]" && $1 == "RECT" { $3 += 10; $5 += 10; moved++ }
  { print } END { if (moved != 1) exit 1 }' "$views/pxe.lef" > "$folder/views/pxe.lef" || {
  echo "no pin shape of rx_data[0] to move"; exit 1; }

# the net of rx_data[0] left out of the slow parasitics
awk '$2 == "rx_data[0]" && $1 ~ /^\*[0-9]+$/ { index_name = $1 }
  $1 == "*D_NET" && $2 == index_name { skip = 1; dropped++ }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }
  END { if (dropped != 1) exit 1 }' "$views/pxe_ss_100C_1v60.spef" > "$folder/views/pxe_ss_100C_1v60.spef" || {
  echo "no D_NET of rx_data[0] to drop"; exit 1; }

# the receive bus given 5.0 ns in place of 5.6
sed 's/^\(set_input_delay .* -max \)5\.6\( \[get_ports {rx_valid \)/\15.0\2/' "$views/pxe_func.sdc" > "$folder/views/pxe_func.sdc"
if [ "$(grep -c -- '-max 5\.0 \[get_ports {rx_valid ' "$folder/views/pxe_func.sdc")" -ne 1 ]; then
  echo "no receive budget to change"
  exit 1
fi

caught=0
$PYTHON_EXE scripts/check_abstract.py "$folder/views/pxe.lef" "$folder/views/pxe.gds" > "$folder/abstract.log" 2>&1
status=$?
tail -n 4 "$folder/abstract.log"
if [ "$status" -ne 0 ] && grep -q '^  rx_data\[0\]: LEF shape .* on met3 is no pin shape of the GDS$' "$folder/abstract.log"; then
  caught=$((caught + 1))
else
  echo "the abstract check did not catch the moved pin of rx_data[0]"
fi

VIEWS_DIR=$folder/views CHECK_WORK=$folder/check SDC_MODES=func $TCLSH scripts/check_views.tcl > "$folder/views.log" 2>&1
status=$?
grep -A 5 '^views check' "$folder/views.log"
if [ "$status" -ne 0 ] && grep -q 'pxe_ss_100C_1v60.spef: 1 nets of the netlist have no D_NET, such as rx_data\[0\]$' "$folder/views.log"; then
  caught=$((caught + 1))
else
  echo "the views check did not catch the net of rx_data[0] missing from the parasitics"
fi
if [ "$status" -ne 0 ] && grep -A 2 '^  pxe_func.sdc differs from the project.s constraints:$' "$folder/views.log" \
    | grep -q '^ *flat: *set_input_delay 5\.0000 -clock \[get_clocks {clk}\] -max '; then
  caught=$((caught + 1))
else
  echo "the views check did not catch the changed receive budget in pxe_func.sdc"
fi

if [ "$caught" -ne 3 ]; then
  echo "view fault case: not caught"
  exit 1
fi
echo "view fault case: caught"
