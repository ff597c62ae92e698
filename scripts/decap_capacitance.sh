#!/bin/sh
# capacitance between the rails of each decap cell, from the kit's device models
set -eu
work=${1:-build/decap}
mkdir -p "$work"
models=$PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice

for corner in tt ss ff; do
  for size in 3 4 6 8 12; do
    deck=$work/decap_${size}_$corner.sp
    cat > "$deck" <<DECK
* sky130_fd_sc_hd__decap_$size between the rails at $corner and 1.8 V
.lib "$models" $corner
.include "$cells"
Vsupply vpwr 0 dc 1.8 ac 1
Xdecap 0 0 vpwr vpwr sky130_fd_sc_hd__decap_$size
.control
ac lin 1 1meg 1meg
let farad = imag(-i(Vsupply)) / (2 * 3.14159265 * 1e6)
print farad
.endc
.end
DECK
    # the simulator leaves a model log in its working folder
    farad=$(cd "$work" && ngspice -b "$(basename "$deck")" 2>&1 | awk '$1 == "farad" && $2 == "=" {print $3}')
    if [ -z "$farad" ]; then
      echo "decap_$size at $corner: no result in the analysis" >&2
      exit 1
    fi
    awk -v size="$size" -v corner="$corner" -v farad="$farad" \
      'BEGIN {printf "sky130_fd_sc_hd__decap_%s %s %.1f fF\n", size, corner, farad * 1e15}'
  done
done
