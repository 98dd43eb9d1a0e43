#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."

database=$(realpath -m "${1:-build/flow/results/asap7/lunella_rsp/base}")
work=$(realpath -m "${ECO_CHECK_WORK:-build/eco_checks}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${ECO_CHECK_THREADS:-4}
input_port_list=${ECO_CHECK_INPUT_PORT_LIST:-tests/eco_cases/eco_list_input_port.tcl}
missing_spef_list=tests/eco_cases/eco_list_missing_spef.tcl
logs=$work/logs/asap7/lunella_rsp/eco

# A round that gets past its input checks goes on to a detailed route of the whole die
# (about 30 GB and 50 min), so every run is stopped after this long and counts as failed.
time_limit=${ECO_CHECK_TIME_LIMIT:-30m}

# the don't-use list of the flow
dont_use=$(sed -n 's/^FLOW_DONT_USE = //p' flow/flow.mk)
if [[ -z $dont_use ]]; then
  echo "eco-checks: FAIL no FLOW_DONT_USE line in flow/flow.mk" >&2
  exit 1
fi

# inputs
missing=0
for file in "$database/6_final.odb" "$database/6_final.sdc" "$database/6_final.spef" \
    "$flow_home/Makefile" "$input_port_list" "$missing_spef_list" flow/eco.tcl; do
  if [[ ! -s $file ]]; then
    echo "eco-checks: FAIL missing $file" >&2
    missing=1
  fi
done
for tool in make timeout; do
  if ! command -v $tool > /dev/null; then
    echo "eco-checks: FAIL no $tool" >&2
    missing=1
  fi
done
if ((missing)); then
  exit 1
fi

# database folder without its SPEF
mkdir -p "$work" "$logs"
no_spef=$work/from_no_spef
rm -rf "$no_spef"
mkdir -p "$no_spef"
ln -s "$database/6_final.odb" "$no_spef/6_final.odb"
ln -s "$database/6_final.sdc" "$no_spef/6_final.sdc"

failures=0

run_case() {
  local name=$1 list=$2 from=$3 spef=$4 expected=$5
  local stem=6_eco_check_$name
  local log=$logs/$stem.log
  local output=$work/$stem.out
  rm -f "$log" "$output"

  echo "eco-checks: $name (ECO_LIST=$list ECO_FROM=$from ECO_SPEF=\"$spef\")"
  local start=$SECONDS

  # Under make eco-checks, variables given on the outer command line (ECO_FROM, say) reach the
  # inner make through MAKEFLAGS and override the environment of the case, so it is cleared.
  env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS \
    ECO_ROUND=1 ECO_FROM="$from" ECO_SPEF="$spef" ECO_LIST="$list" \
    timeout --kill-after=1m "$time_limit" \
    make --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" FLOW_VARIANT=eco NUM_CORES="$threads" \
    DONT_USE_CELLS="$dont_use" run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$stem \
    > "$output" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))

  local problems=()
  if ((status == 0)); then
    problems+=("the run exited with 0")
  elif ((status == 124 || status == 137)); then
    problems+=("the run was stopped after $time_limit")
  fi
  local line=""
  if [[ ! -f $log ]]; then
    problems+=("no log $log")
  else
    line=$(grep -F -m 1 -- "$expected" "$log")
    if [[ -z $line ]]; then
      problems+=("no line with \"$expected\" in $log")
    fi
    # routing must not have started
    local routed
    routed=$(grep -E -m 1 'nets to route again|\[INFO DRT-|Number of violations' "$log")
    if [[ -n $routed ]]; then
      problems+=("the route started: $routed")
    fi
  fi

  if ((${#problems[@]})); then
    echo "eco-checks: FAIL $name, exit $status after $seconds s" >&2
    printf '  %s\n' "${problems[@]}" >&2
    echo "  last lines of $output:" >&2
    tail -n 15 "$output" | sed 's/^/    /' >&2
    failures=$((failures + 1))
  else
    echo "eco-checks: PASS $name, exit $status after $seconds s"
    echo "  $line"
  fi
}

# buffer_port on an input
run_case input_port "$input_port_list" "$database" "" "eco: no output port scan_en"

# SPEF of the input absent from ECO_FROM
run_case missing_from_spef "$missing_spef_list" "$no_spef" "" \
  "eco: no file $no_spef/6_final.spef"

# SPEF named by ECO_SPEF absent
absent=$no_spef/6_final_slow.spef
run_case missing_eco_spef "$missing_spef_list" "$database" \
  "slow $absent fast $no_spef/6_final_fast.spef" "eco: no file $absent"

if ((failures)); then
  echo "eco-checks: FAIL, $failures of 3 cases" >&2
  exit 1
fi
echo "eco-checks: PASS, 3 of 3 cases"
