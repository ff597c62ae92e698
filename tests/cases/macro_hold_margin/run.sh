#!/bin/sh
# the margin check must fail on a view with a larger hold time, on constraints that set only
# hold uncertainty at the macro clock pins without the clock-to-clock setup figure, and on
# constraints that keep that figure but give the pins their hold figure alone
set -u
folder=$1
shift
mkdir -p "$folder/constraints"

python3 - "$CHECK_VIEW" "$folder/larger_hold.lib" <<'PLANT'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("hold_rising")
value = re.compile(r"-0\.0*[1-9][0-9]*").search(text, start)
open(sys.argv[2], "w").write(text[:value.start()] + "-0.200" + text[value.end():])
PLANT
if python3 scripts/check_macro_hold.py --view "$folder/larger_hold.lib" "$@" --out "$folder/larger_hold" > "$folder/larger_hold.log"; then
  cat "$folder/larger_hold.log"
  echo "macro hold margin case (larger hold time): not caught"
  exit 1
fi
grep -q 'hold margin needed 0.1412 ns' "$folder/larger_hold.log" && grep -q '^FAIL func fast: hold uncertainty 0.0755 ns at ' "$folder/larger_hold.log" \
  || { cat "$folder/larger_hold.log"; echo "macro hold margin case (larger hold time): wrong failure"; exit 1; }
echo "macro hold margin case: caught (one hold time made -0.200 ns)"

cp constraints/*.sdc "$folder/constraints/"
sed -i '/set_clock_uncertainty -setup .* -from /d' "$folder/constraints/derates.sdc"
sed -i '/set_clock_uncertainty -setup /d' "$folder/constraints/macro_clock_pins.sdc"
if cmp -s constraints/derates.sdc "$folder/constraints/derates.sdc" \
  || cmp -s constraints/macro_clock_pins.sdc "$folder/constraints/macro_clock_pins.sdc"; then
  echo "macro hold margin case (hold alone): a setup line was not found"
  exit 1
fi
if python3 scripts/check_macro_hold.py --view "$CHECK_VIEW" "$@" --constraints "$folder/constraints" \
  --out "$folder/hold_alone" > "$folder/hold_alone.log"; then
  cat "$folder/hold_alone.log"
  echo "macro hold margin case (hold alone): not caught"
  exit 1
fi
grep -q '^FAIL func fast: setup uncertainty 0.0000 ns at ' "$folder/hold_alone.log" \
  || { cat "$folder/hold_alone.log"; echo "macro hold margin case (hold alone): wrong failure"; exit 1; }
echo "macro hold margin case: caught (hold uncertainty alone at the pins, so setup takes none)"

mkdir -p "$folder/pins"
cp constraints/*.sdc "$folder/pins/"
sed -i '/set_clock_uncertainty -setup /d' "$folder/pins/macro_clock_pins.sdc"
if python3 scripts/check_macro_hold.py --view "$CHECK_VIEW" "$@" --constraints "$folder/pins" \
  --out "$folder/pin_hold_alone" > "$folder/pin_hold_alone.log"; then
  cat "$folder/pin_hold_alone.log"
  echo "macro hold margin case (pin figure): not caught"
  exit 1
fi
if grep -q 'setup uncertainty .* below' "$folder/pin_hold_alone.log" \
  || ! grep -q '^FAIL func fast: set_clock_uncertainty gives -hold alone at ' "$folder/pin_hold_alone.log"; then
  cat "$folder/pin_hold_alone.log"
  echo "macro hold margin case (pin figure): wrong failure"
  exit 1
fi
echo "macro hold margin case: caught (the clock pins keep their hold figure alone, with the clock-to-clock setup figure)"
