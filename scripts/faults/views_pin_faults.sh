#!/bin/sh
# Deliberate faults: two copies of a level's views, one with an abstract pin renamed and one with a
# timing model pin turned from input to output.
# Usage: scripts/faults/views_pin_faults.sh VIEWS LEVEL OUT
set -eu
if [ $# -ne 3 ]; then
  echo "usage: $0 VIEWS LEVEL OUT" >&2
  exit 2
fi
views=$1
level=$2
out=$3

# COPIES
for fault in lef_pin_renamed lib_pin_direction; do
  mkdir -p "$out/$fault"
  for file in "$level.v" "$level.lef" "$level.timing.sdc" "${level}_ss.lib" "${level}_tt.lib" "${level}_ff.lib"; do
    cp "$views/$file" "$out/$fault/$file"
  done
done

# ABSTRACT PIN RENAMED
lef=$out/lef_pin_renamed/$level.lef
pin=$(awk '$1 == "PIN" { name = $2 } $1 == "DIRECTION" && $2 == "OUTPUT" && name != "" { print name; exit }' "$lef")
if [ -z "$pin" ]; then
  echo "no output pin in $lef" >&2
  exit 1
fi
renamed=$(echo "$pin" | sed 's/^\([^[]*\)/\1_renamed/')
awk -v pin="$pin" -v renamed="$renamed" '
  ($1 == "PIN" || $1 == "END") && $2 == pin && NF == 2 {
    match($0, /^ */)
    print substr($0, 1, RLENGTH) $1 " " renamed
    next
  }
  { print }
' "$views/$level.lef" > "$lef"
if cmp -s "$lef" "$views/$level.lef"; then
  echo "pin $pin of $lef left unchanged" >&2
  exit 1
fi
echo "$lef: pin $pin renamed $renamed"

# MODEL PIN DIRECTION
# Only the typical corner is changed, so that each corner is seen to be read on its own. The pin is
# the first timed data input, not a clock and not a supply pin.
lib=$out/lib_pin_direction/${level}_tt.lib
pin=$(awk '
  /^ *(pin|bus)\("/ {
    if (name != "" && direction == "input" && !clock && timed) { print name; exit }
    name = ""
    direction = ""
    clock = 0
    timed = 0
    if ($0 ~ /^ *pin\("/) {
      name = $0
      sub(/^ *pin\("/, "", name)
      sub(/"\).*$/, "", name)
    }
    next
  }
  /direction : input;/ { direction = "input" }
  /clock : true;/ { clock = 1 }
  /related_pin/ { timed = 1 }
' "$lib")
if [ -z "$pin" ]; then
  echo "no timed data input in $lib" >&2
  exit 1
fi
awk -v pin="$pin" '
  index($0, "pin(\"" pin "\")") { inside = 1 }
  inside && /direction : input;/ { sub(/input/, "output"); inside = 0 }
  { print }
' "$views/${level}_tt.lib" > "$lib"
if cmp -s "$lib" "$views/${level}_tt.lib"; then
  echo "pin $pin of $lib left unchanged" >&2
  exit 1
fi
echo "$lib: pin $pin turned from input to output"
