#!/bin/bash
# ---------------------------------------------------------------
# case.sh  One own check run on a damaged input
# ---------------------------------------------------------------
# Usage: tests/selftest/case.sh CASE, from the repository root.
# SELFTEST_BUILD names the build whose files are damaged, SELFTEST_OUT the
# folder of the copies and logs.
set -u

name=$1
build=${SELFTEST_BUILD:-build/nooksack_dll}
dir=${SELFTEST_OUT:-build/selftest}/$name
limit=${SELFTEST_TIMEOUT:-3600}
openroad=(openroad -no_init -no_splash -exit)
start=$SECONDS

rm -rf "$dir"
mkdir -p "$dir" || exit 1

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
# A case passes only when the check ends non-zero, prints every expected
# line, none of the unexpected ones and nothing that marks a crash.
expected=()
unexpected=()
crash='^Error: |\[ERROR [A-Z]+-[0-9]+\]|Segmentation fault|core dumped|Traceback|internal error|^Abort'

verdict() {
  echo "selftest: $name $1"
  printf 'selftest: %s %s\n%d s\n' "$name" "$1" $((SECONDS - start)) > "$dir/result"
  [ "$1" = "failed as expected" ]
  exit $?
}

need() {
  for file in "$@"; do
    [ -s "$file" ] || verdict "DID NOT FAIL (missing input $file)"
  done
}

run_check() {
  timeout "$limit" "$@" > "$dir/check.log" 2>&1
  local status=$?
  local line
  [ $status -ne 0 ] || verdict "DID NOT FAIL (the check passed, see $dir/check.log)"
  [ $status -ne 124 ] || verdict "DID NOT FAIL (time-out after $limit s)"
  [ $status -lt 126 ] || verdict "DID NOT FAIL (exit status $status, see $dir/check.log)"
  line=$(grep -m1 -E "$crash" "$dir/check.log")
  [ -z "$line" ] || verdict "DID NOT FAIL (crash: $line)"
  for pattern in "${unexpected[@]}"; do
    line=$(grep -m1 -E "$pattern" "$dir/check.log")
    [ -z "$line" ] || verdict "DID NOT FAIL (failed for another reason: $line)"
  done
  for pattern in "${expected[@]}"; do
    grep -qE "$pattern" "$dir/check.log" || verdict "DID NOT FAIL (no line matches '$pattern' in $dir/check.log)"
  done
  verdict "failed as expected"
}

edit_failed() {
  verdict "DID NOT FAIL (no damaged input, see $dir/edit.log)"
}

# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------
case $name in

  # Chain trace: the middle flop of chain 2 loses its scan input
  scan-input)
    need "$build/final.v"
    python3 tests/selftest/netlist_edit.py tie-scan-input "$build/final.v" "$dir/final.v" --chain 2 \
      > "$dir/edit.log" 2>&1 || edit_failed
    expected=('^scan_shift: chain 2: 0 scan loads after' '^scan_shift: [0-9]+ registers on no chain')
    run_check env SCAN_WORK="$dir/work" tests/scan_shift/run.sh "$dir/final.v"
    ;;

  # Shift simulation: the chain stays whole for the trace, but the middle
  # flop of chain 5 loads its functional input because its SCE is low
  scan-enable)
    need "$build/final.v"
    python3 tests/selftest/netlist_edit.py tie-scan-enable "$build/final.v" "$dir/final.v" --chain 5 \
      > "$dir/edit.log" 2>&1 || edit_failed
    expected=('^scan_shift: chain 5 .* FAILED$' '^scan_shift: FAIL$')
    unexpected=('^scan_shift: chain [0-46-7] .* FAILED$')
    run_check env SCAN_WORK="$dir/work" tests/scan_shift/run.sh "$dir/final.v"
    ;;

  # Without its reset, table_state[0] starts unknown. The reset test makes
  # no table access, so no input forces the next state and the four-state
  # simulation keeps it unknown. ahb_hreadyout and ahb_hresp decode it.
  reset-tied)
    need "$build/synth.v"
    python3 tests/selftest/netlist_edit.py tie-reset "$build/synth.v" "$dir/synth.v" \
      --instance 'u_ahb_regs.table_state[0]_reg' > "$dir/edit.log" 2>&1 || edit_failed
    expected=('^reset_xcheck: all resets: ahb_hreadyout is unknown' '^reset_xcheck: FAIL$')
    run_check env XCHECK_WORK="$dir/work" tests/reset_xcheck/run.sh "$dir/synth.v"
    ;;

  # Comparison only: the limit is set 0.01 % below the share that the same
  # script measured, so the measurement itself is not under test here
  hold-limit)
    need "$build/final.odb"
    HOLD_DB=$build/final.odb "${openroad[@]}" tests/clock/hold_share.tcl > "$dir/measured.log" 2>&1
    share=$(awk '$1 == "hold" && $2 == "share" {print $3}' "$dir/measured.log")
    tight=$(awk -v share="${share:-0}" 'BEGIN {if (share >= 0.02) printf "%.2f", share - 0.01}')
    [ -n "$tight" ] || verdict "DID NOT FAIL (no share above 0.02 % measured, see $dir/measured.log)"
    expected=("^hold share +$share % +\\(limit $tight %\\)$" '^hold share: FAIL$')
    unexpected=('^FAIL  ')
    run_check env HOLD_SHARE_LIMIT="$tight" HOLD_DB="$build/final.odb" "${openroad[@]}" tests/clock/hold_share.tcl
    ;;

  hold-loose)
    need "$build/final.odb"
    expected=('^FAIL  HOLD_SHARE_LIMIT 8.5 % lies above the specification')
    run_check env HOLD_SHARE_LIMIT=8.5 HOLD_DB="$build/final.odb" "${openroad[@]}" tests/clock/hold_share.tcl
    ;;

  # The routed database without the hold lists of its build
  hold-list)
    need "$build/final.odb"
    ln -s "$(cd "$build" && pwd)/final.odb" "$dir/final.odb"
    expected=('^FAIL  no list of hold cells beside')
    run_check env HOLD_DB="$dir/final.odb" "${openroad[@]}" tests/clock/hold_share.tcl
    ;;

  hold-database)
    expected=('^FAIL  no database')
    run_check env HOLD_DB="$dir/final.odb" "${openroad[@]}" tests/clock/hold_share.tcl
    ;;

  # Each limit is set 5 ps below the largest figure of its kind that the
  # same script measured, or below the specification's limit if that is
  # lower, so each kind of comparison must fail at least once
  clock-limits)
    need "$build/final.odb"
    CLOCK_DB=$build/final.odb CLOCK_OUT=$dir/measured "${openroad[@]}" tests/clock/skew.tcl \
      > "$dir/measured.log" 2>&1
    read -r insertion domain test < <(awk '
      function below(value, spec) { return sprintf("%.3f", (value < spec ? value : spec) - 0.005) }
      NF == 10 && ($10 == "pass" || $10 == "FAIL") {
        if ($7 > insertion) insertion = $7
        if ($3 == "tclk" && $8 > test) test = $8
        if ($3 != "tclk" && $8 > domain) domain = $8
      }
      END {
        if (insertion > 0.01 && domain > 0.01 && test > 0.01)
          print below(insertion, 2.7), below(domain, 0.6), below(test, 0.8)
      }' "$dir/measured.log")
    [ -n "${test:-}" ] || verdict "DID NOT FAIL (no clock figures measured, see $dir/measured.log)"
    expected=("^FAIL  .*: insertion [0-9.]+ ns reaches $insertion ns$"
              "^FAIL  .* (lclk|cclk|sclk): skew [0-9.]+ ns reaches $domain ns$"
              "^FAIL  .* tclk: skew [0-9.]+ ns reaches $test ns$"
              '^clock skew: FAIL$')
    unexpected=('session failed' 'no result' 'see no clock' 'no clock reaches')
    run_check env CLOCK_INSERTION_LIMIT="$insertion" CLOCK_DOMAIN_SKEW_LIMIT="$domain" \
      CLOCK_TEST_SKEW_LIMIT="$test" CLOCK_DB="$build/final.odb" CLOCK_OUT="$dir/work" \
      "${openroad[@]}" tests/clock/skew.tcl
    ;;

  clock-loose)
    need "$build/final.odb"
    expected=('^FAIL  CLOCK_TEST_SKEW_LIMIT 0.9 ns lies above the specification')
    run_check env CLOCK_TEST_SKEW_LIMIT=0.9 CLOCK_DB="$build/final.odb" CLOCK_OUT="$dir/work" \
      "${openroad[@]}" tests/clock/skew.tcl
    ;;

  clock-database)
    expected=('^FAIL  no database')
    run_check env CLOCK_DB="$dir/final.odb" CLOCK_OUT="$dir/work" "${openroad[@]}" tests/clock/skew.tcl
    ;;

  # Sign-off judges the final database, CI the placed one
  floorplan-flip)
    need "$build/final.odb"
    SELFTEST_DB=$build/final.odb SELFTEST_COPY=$dir/final.odb SELFTEST_MACRO=u_stage2 SELFTEST_CHANGE=flip \
      "${openroad[@]}" tests/selftest/move_macro.tcl > "$dir/edit.log" 2>&1 || edit_failed
    expected=('^FAIL  macro/u_stage2 +[^ ]+ R0, planned MX')
    ln -sfn "$(cd "$build" && pwd)/reports" "$dir/reports"
    run_check env PLACED_ODB="$dir/final.odb" "${openroad[@]}" tests/floorplan/check.tcl
    ;;

  floorplan-row)
    need "$build/place.odb"
    SELFTEST_DB=$build/place.odb SELFTEST_COPY=$dir/place.odb SELFTEST_MACRO=u_phase_table SELFTEST_CHANGE=u_stage1 \
      "${openroad[@]}" tests/selftest/move_macro.tcl > "$dir/edit.log" 2>&1 || edit_failed
    expected=('^FAIL  macro_rows ')
    ln -sfn "$(cd "$build" && pwd)/reports" "$dir/reports"
    run_check env PLACED_ODB="$dir/place.odb" "${openroad[@]}" tests/floorplan/check.tcl
    ;;

  # The release outline and the committed pin order, on the placed database
  floorplan-outline)
    need "$build/place.odb"
    SELFTEST_DB=$build/place.odb SELFTEST_COPY=$dir/place.odb SELFTEST_CHANGE=outline \
      "${openroad[@]}" tests/selftest/damage_floorplan.tcl > "$dir/edit.log" 2>&1 || edit_failed
    expected=('^FAIL  outline_die ')
    unexpected=('^FAIL  outline_core ')
    ln -sfn "$(cd "$build" && pwd)/reports" "$dir/reports"
    run_check env PLACED_ODB="$dir/place.odb" "${openroad[@]}" tests/floorplan/check.tcl
    ;;

  floorplan-pin)
    need "$build/place.odb"
    SELFTEST_DB=$build/place.odb SELFTEST_COPY=$dir/place.odb SELFTEST_CHANGE=pin \
      "${openroad[@]}" tests/selftest/damage_floorplan.tcl > "$dir/edit.log" 2>&1 || edit_failed
    expected=('^FAIL  pin_order .* 1 moved or lost scan_out\[7\]')
    ln -sfn "$(cd "$build" && pwd)/reports" "$dir/reports"
    run_check env PLACED_ODB="$dir/place.odb" "${openroad[@]}" tests/floorplan/check.tcl
    ;;

  # The BIST clock rule judges the routed database
  floorplan-bist-clock)
    need "$build/final.odb"
    SELFTEST_DB=$build/final.odb SELFTEST_COPY=$dir/final.odb SELFTEST_CHANGE=bist_clock \
      "${openroad[@]}" tests/selftest/damage_floorplan.tcl > "$dir/edit.log" 2>&1 || edit_failed
    expected=('^FAIL  bist_clock/u_stage2/B ' '^FAIL  bist_clock/u_stage1/A ')
    unexpected=('^FAIL  bist_clock/u_stage[03]/' '^FAIL  bist_clock/u_(replay|phase)')
    ln -sfn "$(cd "$build" && pwd)/reports" "$dir/reports"
    run_check env PLACED_ODB="$dir/final.odb" "${openroad[@]}" tests/floorplan/check.tcl
    ;;

  # Antenna ratios on the GDS: one inverter outside the die whose input
  # alone carries a 40 um Metal1 plate
  antenna-plate)
    need "$build/final.gds"
    python3 tests/antenna/plate.py "$build/final.gds" "$dir/final.gds" nooksack_dll \
      > "$dir/edit.log" 2>&1 || edit_failed
    expected=('^antenna: Ant.b_Metal1 ratio [0-9]{4}\.[0-9] against 200, 2 gate\(s\) near \(-' '^antenna: FAIL: [0-9]+ marker')
    run_check tests/antenna/run.sh "$dir/final.gds" nooksack_dll "$dir/work" "${SELFTEST_THREADS:-4}"
    ;;

  *)
    echo "selftest: no case $name"
    exit 1
    ;;
esac
