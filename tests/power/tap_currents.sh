#!/usr/bin/env bash
# ============================================================================
# tap_currents.sh
# scripts/tap_currents.py on a small drop solution, good and bad
# ============================================================================
# The script must sum the current that leaves each tap along its layer and
# through its vias, and fail on a tap that no segment leaves, on a rail
# without its csv and on a row that does not parse.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/tests/tap_currents
rm -rf "$out"
mkdir -p "$out/good" "$out/bad_tap" "$out/bad_row"

cat > "$out/config.toml" <<'T'
[power]
sources.VDD = [
  ["TopMetal2", 100.0, 10.0],
  ["TopMetal2", 300.0, 10.0],
]
T

header='Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current'
# Tap 1: 2 mA west, 3 mA east along TopMetal2, 1 mA down a via; a segment
# inside the square and one far away do not count. Tap 2: 4 mA east.
cat > "$out/good/VDD.current.csv" <<C
$header
TopMetal2,96.0,10.0,TopMetal2,90.0,10.0,2.0e-03
TopMetal2,104.0,10.0,TopMetal2,110.0,10.0,-3.0e-03
TopMetal2,100.0,10.0,TopMetal1,100.0,10.0,1.0e-03
TopMetal2,99.0,10.0,TopMetal2,101.0,10.0,9.0e-03
TopMetal2,500.0,10.0,TopMetal2,510.0,10.0,7.0e-03
TopMetal2,302.0,10.0,TopMetal2,320.0,10.0,4.0e-03
C
python3 scripts/tap_currents.py "$out/good" --config "$out/config.toml" | tee "$out/good.txt"
grep -Eq '^VDD +TopMetal2 +100.00 +10.00 +3 +6.00$' "$out/good.txt"
grep -Eq '^VDD +TopMetal2 +300.00 +10.00 +1 +4.00$' "$out/good.txt"
grep -Eq '^VDD +all taps +4 +10.00$' "$out/good.txt"

expect_fail() {  # $1: case name, $2: folder
  if python3 scripts/tap_currents.py "$2" --config "$out/config.toml" > "$out/$1.txt" 2>&1; then
    echo "FAIL: tap_currents.py passed the bad case $1" >&2
    exit 1
  fi
  echo "bad case $1 fails as it should: $(tail -1 "$out/$1.txt")"
}

# No segment leaves the second tap
head -5 "$out/good/VDD.current.csv" > "$out/bad_tap/VDD.current.csv"
expect_fail bad_tap "$out/bad_tap"
# No csv for the rail
expect_fail no_csv "$out/no_such_folder"
# A row that does not parse
{ cat "$out/good/VDD.current.csv"; echo 'TopMetal2,a,b,TopMetal2,1,1,0'; } > "$out/bad_row/VDD.current.csv"
expect_fail bad_row "$out/bad_row"
echo "tap_currents cases PASS"
