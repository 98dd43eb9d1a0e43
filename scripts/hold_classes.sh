#!/usr/bin/env bash
# Hold endpoints by class for one routed flow folder against a sign-off run's extraction.
#
#   scripts/hold_classes.sh RESULTS SPEF_DIR OUT PREFIX [REREAD]
#
# REREAD 1 reads the shift SDC again after the estimate, as the shift session of release 1.3
# does (release 1.2's read it once, before).
# RESULTS holds 4_cts.odb, 5_1_grt.odb, 5_1_grt.sdc and 6_final.odb; SPEF_DIR holds SS.spef,
# TT.spef and FF.spef of sign-off's parasitics folder. Ten sessions (the flow's placement and
# global-route estimates and three extracted corners, in func and shift) run side by side,
# then the tree report of 4_cts.odb, then scripts/hold_classes.py.
set -euo pipefail
if [ $# -ne 4 ] && [ $# -ne 5 ]; then
  echo "hold_classes: FAIL: usage: hold_classes.sh RESULTS SPEF_DIR OUT PREFIX [REREAD]"
  exit 1
fi
results=$1 spef=$2 out=$3 prefix=$4 reread=${5:-0}
for file in "$results"/4_cts.odb "$results"/5_1_grt.odb "$results"/5_1_grt.sdc "$results"/6_final.odb \
  "$spef"/SS.spef "$spef"/TT.spef "$spef"/FF.spef; do
  if [ ! -f "$file" ]; then
    echo "hold_classes: FAIL: no file $file"
    exit 1
  fi
done
mkdir -p "$out"
jobs=()
run() {
  local name=$1
  shift
  env "$@" HOLD_ENDPOINTS_OUT="$out/${prefix}_$name.txt" \
    openroad -no_init -no_splash -exit scripts/hold_endpoints.tcl > "$out/${prefix}_$name.log" 2>&1 &
  jobs+=("$!:$name")
}
for mode in func shift; do
  sdc=()
  if [ $mode = func ]; then sdc=(HOLD_ENDPOINTS_SDC="$results/5_1_grt.sdc"); else sdc=(HOLD_ENDPOINTS_REREAD=$reread); fi
  run ${mode}_placement HOLD_ENDPOINTS_ODB="$results/5_1_grt.odb" HOLD_ENDPOINTS_MODE=$mode HOLD_ENDPOINTS_RC=placement "${sdc[@]}"
  run ${mode}_grt HOLD_ENDPOINTS_ODB="$results/5_1_grt.odb" HOLD_ENDPOINTS_MODE=$mode HOLD_ENDPOINTS_RC=global_route "${sdc[@]}"
  for corner in SS TT FF; do
    run ${mode}_$corner HOLD_ENDPOINTS_ODB="$results/6_final.odb" HOLD_ENDPOINTS_MODE=$mode HOLD_ENDPOINTS_RC=spef \
      HOLD_ENDPOINTS_CORNER=$corner HOLD_ENDPOINTS_SPEF="$spef/$corner.spef"
  done
done
failed=0
for job in "${jobs[@]}"; do
  pid=${job%%:*} name=${job#*:}
  if ! wait "$pid" || ! grep -q "^hold_endpoints: [0-9]* endpoints" "$out/${prefix}_$name.log"; then
    echo "hold_classes: FAIL: session $name (log $out/${prefix}_$name.log)"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1
TREE_REPORT_ODB="$results/4_cts.odb" TREE_REPORT_CORNER=slow TREE_REPORT_OUT="$out/${prefix}_tree" \
  openroad -no_init -no_splash -exit scripts/tree_report.tcl > "$out/${prefix}_tree.log" 2>&1
grep -q "^tree_report: .* tables in" "$out/${prefix}_tree.log" || { echo "hold_classes: FAIL: tree report"; exit 1; }
python3 scripts/hold_classes.py "$out" "$prefix" "$out/${prefix}_tree/sinks.txt" > "$out/${prefix}_classes.txt"
cat "$out/${prefix}_classes.txt"
