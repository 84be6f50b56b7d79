#!/bin/bash
# ============================================================================
# run.sh
# Hand-made cases of the layout checks
# ============================================================================
set -u

cd "$(dirname "$0")/../.."

out=${1:-build/layout_tests}
python=${PYTHON:-python3}
klayout_python=${PYTHON_EXE:-python3}
failures=0

# Each case gives the expected verdict, then a pattern that the output must
# hold, then the command
expect() {
  local verdict=$1 pattern=$2 name=$3
  shift 3
  local output
  output=$("$@" 2>&1)
  local status=$?
  local seen=PASS
  [ $status -eq 0 ] || seen=FAIL
  if [ "$seen" = "$verdict" ] && grep -q -- "$pattern" <<< "$output"; then
    echo "ok    $name ($verdict)"
  else
    echo "MISS  $name: expected $verdict with '$pattern', got exit $status"
    sed 's/^/      /' <<< "$output"
    failures=$((failures + 1))
  fi
}

rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------- TM2.bR
$klayout_python tests/layout/make_tm2_case.py "$out/tm2_case.gds" || exit 1
$klayout_python tests/layout/make_tm2_case.py --legal "$out/tm2_legal.gds" || exit 1
expect FAIL "1 pairs under" tm2_violation \
  $klayout_python scripts/check_tm2_spacing.py "$out/tm2_case.gds"
expect FAIL "space 3.000 um, run 100.0 um at (50.000, 11.500)" tm2_location \
  $klayout_python scripts/check_tm2_spacing.py "$out/tm2_case.gds"
expect PASS "0 pairs under" tm2_legal \
  $klayout_python scripts/check_tm2_spacing.py "$out/tm2_legal.gds"
expect FAIL "could not run" tm2_missing \
  $klayout_python scripts/check_tm2_spacing.py "$out/none.gds"

# ---------------------------------------------------------------- strict antenna
# One sg13g2_inv_1 whose input takes a Metal2 wire: 400 um (ratio 331.5),
# 20 um, 252 um (209.1, within the allowance), 400 um with a diode on
# Metal2, 400 um with the diode joined only through Metal3 (which the kit's
# deck passes), and the 400 um case as a cell placed twice.
mkdir -p "$out/antenna"
for case in long short marginal diode bridge copies; do
  $klayout_python tests/layout/make_antenna_case.py $case "$out/antenna/$case.gds" || exit 1
done
antenna_case() {
  local verdict=$1 pattern=$2 name=$3 case=$4
  shift 4
  expect "$verdict" "$pattern" "antenna_$name" bash scripts/check_antenna_strict.sh \
    -g "$out/antenna/$case.gds" -t antenna_case -o "$out/antenna/$name" -j 4 "$@"
}
gate_over="Ant.b_Metal2..Ant.b_TopMetal2 (6 rules)  ratio 331.5 (Metal2 331.1 of it)  at"
antenna_case FAIL "$gate_over (0.715, 0.960)" long long
antenna_case FAIL "FAIL  strict antenna: 12 markers over 220, worst 331.5 at (0.715, 0.960)" long_verdict long
antenna_case FAIL "$gate_over (0.715, 0.960)" bridge bridge
antenna_case FAIL "$gate_over (100.715, 47.365)" copies copies
antenna_case PASS "no ratio over 220 (0 markers between 200 and 220)" short short
antenna_case PASS "no ratio over 220 (0 markers between 200 and 220)" diode diode
antenna_case PASS "no ratio over 220 (12 markers between 200 and 220)" marginal marginal
antenna_case FAIL "12 markers over 205, worst 209.1" marginal_205 marginal -m 205
antenna_case FAIL "could not run: an allowance of 230 is over" eased long -m 230
antenna_case FAIL "could not run: no GDS" missing none
antenna_case FAIL "could not run: klayout ended with status 1" crash long -t no_such_cell
# The long case's report, spoiled: a category renamed, a ratio taken away
sed 's/Ant\.b_Metal4/Ant.b_Metal9/g' "$out/antenna/long/antenna.lyrdb" > "$out/antenna/no_category.lyrdb"
sed '/\[#sum_m1_m2\]/d' "$out/antenna/long/antenna.lyrdb" > "$out/antenna/no_ratio.lyrdb"
expect FAIL "could not run: .* has no categories Ant.b_Metal4" antenna_no_category \
  $klayout_python scripts/antenna_markers.py --report "$out/antenna/no_category.lyrdb" --top antenna_case
expect FAIL "could not run: a marker of Ant.b_Metal2 .* has no sum_m1_m2" antenna_no_ratio \
  $klayout_python scripts/antenna_markers.py --report "$out/antenna/no_ratio.lyrdb" --top antenna_case

# ---------------------------------------------------------------- Edge DRC
$klayout_python tests/layout/make_edge_case.py --case bad "$out/edge_case.gds" || exit 1
$klayout_python tests/layout/make_edge_case.py --case legal "$out/edge_legal.gds" || exit 1
$klayout_python tests/layout/make_edge_case.py --case noblock "$out/edge_noblock.gds" || exit 1
edge_case() {
  local verdict=$1 pattern=$2 case=$3 gds=$4
  expect "$verdict" "$pattern" "edge_$case" $klayout_python scripts/check_edge_drc.py \
    --gds "$gds" --top nith_pol --block pol_part --out "$out/edge_$case" --threads 4
}
edge_case FAIL "M2Fil.c (main deck): 1 markers at (126.500, 137.150)" violation "$out/edge_case.gds"
edge_case PASS "PASS  edge DRC: 0 markers in 1 bands"                 legal     "$out/edge_legal.gds"
edge_case FAIL "could not run: no GDS"                                missing   "$out/none.gds"
edge_case FAIL "could not run: .* no instance of pol_part"            no_block  "$out/edge_noblock.gds"

# ---------------------------------------------------------------- IR and current
$python tests/layout/make_ir_case.py "$out/ir" || exit 1
ir_case() {
  local verdict=$1 pattern=$2 case=$3
  expect "$verdict" "$pattern" "ir_$case" $python scripts/check_ir_em.py "$out/ir/$case/ir" \
    --report "$out/ir/$case/report.json" --layout "$out/ir/$case/layout.def" --level partition
}
ir_case PASS "0 current misses"                  good
ir_case FAIL "VDD Metal1 1.136 mA/um"            em_rail
ir_case FAIL "VDD Via1 0.438 mA/cut"             em_via
ir_case FAIL "0.875% at x1.25 against 0.750%"    drop
ir_case FAIL "VDD.current.csv:5: cannot read"    unparsed
ir_case FAIL "no column Current"                 column
ir_case FAIL "no Metal1 shape"                   off_grid
ir_case FAIL "no ir_drop_pct"                    no_figure

# ---------------------------------------------------------------- Result
if [ $failures -ne 0 ]; then
  echo "FAIL  layout cases: $failures misses"
  exit 1
fi
echo "PASS  layout cases"
