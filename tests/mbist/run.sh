#!/usr/bin/env bash
# ---------------------------------------------------------------
# run.sh  Memory test against planted faults, one run per case
# ---------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

work=${MBIST_WORK:-build/mbist}
jobs=${MBIST_JOBS:-4}
limit=${MBIST_TIMEOUT:-120}
verilator=${VERILATOR:-verilator}
extra=${MBIST_ARGS:-}
default_cases="clean
  stage_sa0 stage_sa1 stage_address stage_transition stage_coupling
  replay_sa0 replay_sa1 replay_address replay_transition replay_coupling
  table_sa0 table_sa1 table_address table_transition table_coupling
  table_unused_bits"
read -r -a cases <<< "$(echo ${MBIST_CASES:-$default_cases})"

fail() {
  echo "mbist-faults: FAIL $*"
  exit 1
}

# Tools and models
command -v "$verilator" > /dev/null || fail "$verilator is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ ${#cases[@]} -gt 0 ] || fail "no case given"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  [ -s "$model" ] || fail "model $model is missing"
done

# Build
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in design.json"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
start=$(date +%s)
# The caller's make flags stay out of the make that Verilator starts, so
# that its job count is the script's own
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL "$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j "$jobs" \
  --top-module mbist_fault_tb --timescale 1ns/1ps -Mdir "$work/obj" -o mbist_fault_tb \
  "${rtl[@]}" "${models[@]}" tests/mbist/mbist_fault_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "build (log in $work/build.log)"; }
built=$(date +%s)

# Runs
# A case is NAME or NAME:FAIL, where FAIL replaces the expected mbist_fail
# value in hexadecimal
running=0
for entry in "${cases[@]}"; do
  name=${entry%%:*}
  args="+case=$name"
  if [[ $entry == *:* ]]; then
    args="$args +expect=${entry#*:}"
  fi
  # shellcheck disable=SC2086
  timeout "$limit" "$work/obj/mbist_fault_tb" $args $extra > "$work/$name.log" 2>&1 &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
finished=$(date +%s)

# Verdicts
passed=0
failed=0
for entry in "${cases[@]}"; do
  name=${entry%%:*}
  log=$work/$name.log
  verdict=$(grep -m1 "^mbist: $name \(PASS\|FAIL\)" "$log" 2> /dev/null)
  if [[ $verdict == "mbist: $name PASS "* ]] && ! grep -q "MISMATCH\|FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    printf 'mbist-faults: %-18s PASS  %s\n' "$name" "${verdict#mbist: $name PASS }"
  else
    failed=$((failed + 1))
    printf 'mbist-faults: %-18s FAIL  %s\n' "$name" "${verdict:-no verdict, the case did not run to its end}"
    grep "MISMATCH\|%Error" "$log" 2> /dev/null | head -5 | sed 's/^/    /'
  fi
done
echo "mbist-faults: build $((built - start)) s, runs $((finished - built)) s, logs in $work"
echo "mbist-faults: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq ${#cases[@]} ]
