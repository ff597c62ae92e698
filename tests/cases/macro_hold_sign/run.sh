#!/bin/sh
# the macro hold check must fail on a copy of the view with one hold value made positive
set -u
lib=$1
folder=$2
mkdir -p "$folder"
python3 - "$lib" "$folder/positive_hold.lib" <<'PLANT'
import re
import sys
text = open(sys.argv[1]).read()
hold = text.index("hold_rising")
value = re.compile(r"-0\.0*[1-9][0-9]*").search(text, hold)
open(sys.argv[2], "w").write(text[:value.start()] + value.group(0)[1:] + text[value.end():])
PLANT
if python3 scripts/check_macro_hold.py "$folder/positive_hold.lib" > "$folder/check.log"; then
  cat "$folder/check.log"
  echo "macro hold sign case: not caught"
  exit 1
fi
grep -q '^FAIL 1 hold values above zero' "$folder/check.log" || { cat "$folder/check.log"; echo "macro hold sign case: wrong failure"; exit 1; }
echo "macro hold sign case: caught (one hold value made positive)"
