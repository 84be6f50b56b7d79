#!/bin/bash
# ============================================================================
# flat_timing.sh
# Flat timing of nith_pol in every mode and corner
# ============================================================================
set -u

cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [-t TOP.v] [-p PART.v] [-s TOP.spef] [-q PART.spef] [-m MODES] [-c CORNERS] [-d SDC_DIR] [-r TIMING_DIR] [-i] [-o DIR]"
  echo "  -t, -p   netlists of the top and the partition (default: their 6_final.v)"
  echo "  -s, -q   SPEF of the top and of one partition copy (default: their 6_final.spef)"
  echo "  -m       modes (default: func scan mbist)"
  echo "  -c       corners (default: slow fast)"
  echo "  -d       folder of the top's mode SDC files (default: constraints/nith_pol)"
  echo "  -r       the top sign-off run's timing folder: each session times the ports from the"
  echo "           reference registers that sign-off chose for its mode and corner"
  echo "           (MODE/CORNER_*/effective.sdc)"
  echo "  -i       ideal clocks, for netlists without a clock tree"
  echo "  -o       output folder (default: build/h_sta/flat)"
  exit 2
}

top=build/nith_pol/results/ihp-sg13g2/nith_pol/base
part=build/pol_part/results/ihp-sg13g2/pol_part/base
top_netlist=$top/6_final.v
part_netlist=$part/6_final.v
top_spef=$top/6_final.spef
part_spef=$part/6_final.spef
modes="func scan mbist"
corners="slow fast"
sdc_dir=constraints/nith_pol
resolved=""
clocks=propagated
out=build/h_sta/flat

while getopts "t:p:s:q:m:c:d:r:io:" option; do
  case $option in
    t) top_netlist=$OPTARG ;;
    p) part_netlist=$OPTARG ;;
    s) top_spef=$OPTARG ;;
    q) part_spef=$OPTARG ;;
    m) modes=$OPTARG ;;
    c) corners=$OPTARG ;;
    d) sdc_dir=$OPTARG ;;
    r) resolved=$OPTARG ;;
    i) clocks=ideal ;;
    o) out=$OPTARG ;;
    *) usage ;;
  esac
done

command -v sta > /dev/null || { echo "FAIL  flat timing: sta not found"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL  flat timing: PDK_ROOT is not set"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL  flat timing: FLOW_HOME is not set"; exit 1; }
mkdir -p "$out"
rm -f "$out"/*.rpt "$out"/*.out "$out"/*.log

# ---------------------------------------------------------------- constraints
# The SDC's port budgets count from the register whose clock arrival is
# nearest the mean (the sign-off command's at_mean_arrival). Read by sta on
# flat netlists, that mean also counts the partitions' registers and the
# SRAMs, which sign-off leaves out as hardened blocks, and it is taken before
# the parasitics are read, so it names another register. With -r each
# session takes the reference register of each clock from the constraints
# that sign-off resolved for its mode and corner, so that both time the
# ports from the same registers (flat_timing.tcl).
references_of() {
  [ -n "$resolved" ] || return 0
  local found=("$resolved/$1/$2"_*/effective.sdc)
  if [ ${#found[@]} -ne 1 ] || [ ! -s "${found[0]}" ]; then
    echo "$resolved/$1/${2}_missing/effective.sdc"
    return
  fi
  echo "${found[0]}"
}

# ---------------------------------------------------------------- sessions
# One sta session for each mode and corner, four at a time, one thread each
run_session() {
  FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_CLOCKS=$clocks FLAT_SDC=$sdc_dir/$1.sdc \
  FLAT_REFERENCES=$(references_of "$1" "$2") \
  FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
  FLAT_TOP_SPEF=$top_spef FLAT_PART_SPEF=$part_spef FLAT_REPORT=$out/$1_$2.rpt \
    timeout ${FLAT_TIMING_TIMEOUT:-3600} sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    > "$out/$1_$2.out" 2>&1
  echo $? > "$out/$1_$2.status"
}

running=0
for mode in $modes; do
  for corner in $corners; do
    rm -f "$out/${mode}_$corner.status"
    run_session "$mode" "$corner" &
    running=$((running + 1))
    if [ $running -ge 4 ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# ---------------------------------------------------------------- verdict
echo "netlists  $top_netlist, $part_netlist x 4"
echo "SPEF      $top_spef, $part_spef x 4"
echo "clocks    $clocks"
echo "SDC       $sdc_dir"
if [ -n "$resolved" ]; then
  echo "reference sign-off's registers, from $resolved"
fi
failures=0
for mode in $modes; do
  for corner in $corners; do
    name=${mode}_$corner
    status=$(cat "$out/$name.status" 2> /dev/null || echo missing)
    line=$(grep -E "^FLAT (PASS|FAIL)" "$out/$name.out" | tail -1)
    if [ "$status" = 0 ] && [[ $line == "FLAT PASS"* ]]; then
      echo "PASS  $mode $corner: ${line#*: }"
    else
      failures=$((failures + 1))
      if [ -n "$line" ]; then
        echo "FAIL  $mode $corner: ${line#*: }"
      elif [ "$status" = 124 ]; then
        echo "FAIL  $mode $corner: timed out, see $out/$name.out"
      else
        echo "FAIL  $mode $corner: sta ended with status $status, see $out/$name.out"
      fi
    fi
  done
done

echo "$failures of $(( $(echo $modes | wc -w) * $(echo $corners | wc -w) )) sessions failed, reports in $out"
[ $failures -eq 0 ]
