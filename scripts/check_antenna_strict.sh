#!/bin/bash
# ============================================================================
# check_antenna_strict.sh
# Gate antenna of a GDS under the strict antenna deck
# ============================================================================
set -euo pipefail

usage() {
  echo "usage: $0 -g GDS -t TOPCELL -o FOLDER [-j THREADS] [-m ALLOWANCE]"
  echo "  -g       layout to check"
  echo "  -t       its top cell"
  echo "  -o       run folder: the strict deck, its log and its report go there"
  echo "  -j       threads of the deck (default: 4)"
  echo "  -m       highest cumulative metal ratio that may stand (default and most: 220)"
  exit 2
}

fail() {
  echo "FAIL  strict antenna: could not run: $1"
  exit 1
}

gds=""
top=""
out=""
threads=4
allowance=220
python=${PYTHON_EXE:-python3}
here=$(cd "$(dirname "$0")" && pwd)

while getopts "g:t:o:j:m:" option; do
  case $option in
    g) gds=$OPTARG ;;
    t) top=$OPTARG ;;
    o) out=$OPTARG ;;
    j) threads=$OPTARG ;;
    m) allowance=$OPTARG ;;
    *) usage ;;
  esac
done
[ -n "$gds" ] && [ -n "$top" ] && [ -n "$out" ] || usage
[[ $threads =~ ^[1-9][0-9]*$ ]] || usage
[[ $allowance =~ ^[0-9]+(\.[0-9]+)?$ ]] || usage
awk -v m="$allowance" 'BEGIN { exit !(m <= 220) }' \
  || fail "an allowance of $allowance is over the 220 that the sign-off notes let stand"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v klayout > /dev/null || fail "klayout not found"
[ -s "$gds" ] || fail "no GDS $gds"
mkdir -p "$out"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
out=$(cd "$out" && pwd)
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log" "$out/verdict.txt"

# ---------------------------------------------------------------- deck
# The sign-off notes' stricter copy of the kit's antenna deck, made by their
# recipe as given: the diode flag is held at 0, so every gate is judged
# against the limits without a diode (Ant.b, Ant.d), and a layer's share of
# the ratio counts as 0 where the layers up to that one join a diode of over
# 0.16 um2 to the gate. script_dir points the copy at the kit's rule values.
D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$D/antenna.drc" ] || fail "no antenna deck in the kit under PDK_ROOT"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$D'|" "$D/antenna.drc" > "$out/strict.drc"

# Each substitution must have taken on exactly one line, and nothing that it
# replaces may be left: a changed kit deck must not run as the stock deck.
took() {
  [ "$(grep -c -F -- "$1" "$out/strict.drc" || true)" = 1 ] \
    || fail "the strict deck does not hold '$1' once; the kit's antenna deck has changed"
}
left() {
  ! grep -q -F -- "$1" "$out/strict.drc" \
    || fail "the strict deck still holds '$1'; the kit's antenna deck has changed"
}
took "evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', 0)\")"
took "{ \"d\" => diode, var => eval(layer.to_s) }"
took "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"
took "script_dir = '$D'"
left "area(d) > 0.16 ? 1 : 0"
left "{ var =>"
left "File.dirname(__FILE__)"
# The deck takes its thread count from the variable threads
grep -q -F '$threads = ($threads' "$out/strict.drc" || fail "the strict deck takes no thread count"

# ---------------------------------------------------------------- run
echo "deck    $out/strict.drc"
echo "layout  $gds ($top), $threads threads"
start=$(date +%s)
status=0
(cd "$out" && timeout "${ANTENNA_STRICT_TIMEOUT:-14400}" klayout -b -r strict.drc \
  -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" -rd threads="$threads" \
  > "$out/klayout.log" 2>&1) || status=$?
echo "ran     $(( $(date +%s) - start )) s, log $out/klayout.log"
if [ "$status" = 124 ]; then
  fail "the deck timed out, see $out/klayout.log"
elif [ "$status" != 0 ]; then
  fail "klayout ended with status $status, see $out/klayout.log"
fi
[ -s "$out/antenna.lyrdb" ] || fail "the deck wrote no report, see $out/klayout.log"

# ---------------------------------------------------------------- verdict
# The reader prints a line per place and ends with the verdict; a reader
# that ends without one, or passes with a failed status, could not run.
reader=0
"$python" "$here/antenna_markers.py" --report "$out/antenna.lyrdb" --gds "$gds" --top "$top" \
  --allow "$allowance" 2>&1 | tee "$out/verdict.txt" || reader=$?
last=$(tail -n 1 "$out/verdict.txt")
if [[ $last == "PASS  strict antenna: "* ]] && [ "$reader" = 0 ]; then
  exit 0
fi
[[ $last == "FAIL  strict antenna: "* ]] || fail "the marker reader ended with status $reader and no verdict"
exit 1
