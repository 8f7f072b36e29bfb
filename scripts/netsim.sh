#!/usr/bin/env bash
# The simulator commands come from the Makefile, in NETSIM_TWO_STATE (a build into $NETSIM/obj) and
# NETSIM_FOUR_STATE (compiled and run at once).
set -u

run=${1:?usage: netsim.sh scan|mbist|xcheck|map}
build=${BUILD:-build}
out=${NETSIM:-$build/netsim}
stage=${NETLIST_STAGE:-8_finish}
limit=${NETSIM_TIMEOUT:-1200}
break_bit=${SCAN_BREAK_BIT:-35}
bench=${NETSIM_BENCH:-tb/netlist/gcb_netlist_tb.sv}
results=$out/$run.results

mkdir -p "$out"
: > "$results"

verdict() {
  echo "$1 $2" >> "$results"
}

finish() {
  echo "== $run, top netlist $build/laredo_gcb/$stage.v"
  cat "$results"
  if grep -q '^FAIL' "$results" || ! grep -q '^PASS' "$results"; then
    exit 1
  fi
  exit 0
}

# inputs and the two-state build, under a lock because scan-sim and mbist-sim share them
exec 9> "$out/.lock"
flock 9
if ! python3 scripts/netsim_prepare.py --build "$build" --stage "$stage" --out "$out" --break-bit "$break_bit" \
    --bench "$bench" > "$out/prepare.log" 2>&1; then
  sed -n 's/^missing /FAIL input present: /p' "$out/prepare.log" >> "$results"
  grep -E '^(PASS|FAIL) ' "$out/prepare.log" >> "$results"
  grep -q '^FAIL' "$results" || verdict FAIL "inputs prepared (see $out/prepare.log)"
  finish
fi
if [ "$run" = scan ]; then
  grep -E '^(PASS|FAIL) ' "$out/prepare.log" >> "$results"
fi

# the build is redone when a source or the command changes
sources=$(grep -v -e '^//' -e '^+' "$out/files.f")
{ echo "$NETSIM_TWO_STATE"; sha256sum $sources "$out/break_chain.svh"; } > "$out/obj.sig.new"
if [ -x "$out/obj/netsim" ] && cmp -s "$out/obj.sig.new" "$out/obj.sig"; then
  rm "$out/obj.sig.new"
else
  rm -f "$out/obj.sig" "$out/obj/netsim"
  if timeout "$limit" $NETSIM_TWO_STATE > "$out/build.log" 2>&1 && [ -x "$out/obj/netsim" ]; then
    mv "$out/obj.sig.new" "$out/obj.sig"
  else
    verdict FAIL "two-state build of the netlist testbench (see $out/build.log)"
  fi
fi
flock -u 9

# simulate NAME KIND PLUSARGS...: writes $out/NAME.log and leaves the exit code in status
simulate() {
  local name=$1 kind=$2
  shift 2
  if [ "$kind" = two ]; then
    [ -x "$out/obj/netsim" ] || { status=127; : > "$out/$name.log"; return; }
    timeout "$limit" "$out/obj/netsim" "$@" > "$out/$name.log" 2>&1
  else
    timeout "$limit" $NETSIM_FOUR_STATE "$@" > "$out/$name.log" 2>&1
  fi
  status=$?
}

# collect NAME LABEL: the run's own check lines, and a failure if it did not reach its end
collect() {
  local name=$1 label=$2
  sed -n "s/^\(PASS\|FAIL\) /\1 $label: /p" "$out/$name.log" >> "$results"
  if ! grep -q '^NETSIM END' "$out/$name.log"; then
    if [ "$status" -eq 124 ]; then
      verdict FAIL "$label: run finished within $limit s (see $out/$name.log)"
    else
      verdict FAIL "$label: run reached its end, exit code $status (see $out/$name.log)"
    fi
  elif [ "$status" -ne 0 ] && ! grep -q '^FAIL' "$out/$name.log"; then
    verdict FAIL "$label: exit code $status without a failed check (see $out/$name.log)"
  fi
}

# negative NAME LABEL PATTERN: the run must end, fail and exit non-zero, with PATTERN among its failures
negative() {
  local name=$1 label=$2 pattern=$3 failed
  failed=$(grep -c '^FAIL' "$out/$name.log")
  if grep -q '^NETSIM END' "$out/$name.log" && [ "$status" -ne 0 ] && grep -q "^FAIL $pattern" "$out/$name.log"; then
    verdict PASS "$label: fails as it must, $failed checks failed, exit code $status"
  else
    verdict FAIL "$label: expected to fail on '$pattern', saw $failed failed checks, exit code $status (see $out/$name.log)"
  fi
}

case "$run" in
  scan)
    for kind in two four; do
      simulate "scan_$kind" $kind +test=scan +chains="$out/chains.txt"
      collect "scan_$kind" "$kind-state"
    done

    # one chain stuck in its middle: that chain alone fails
    simulate scan_broken four +test=scan +chains="$out/chains.txt" +break_chain
    negative scan_broken "four-state, chain $break_bit broken ($(sed -n 's/^`define BREAK_CHAIN_NET //p' "$out/break_chain.svh"))" \
      "scan chain $break_bit "
    others=$(grep -c '^FAIL scan chain' "$out/scan_broken.log")
    if [ "$others" -ne 1 ]; then
      verdict FAIL "four-state, chain $break_bit broken: $others chains failed, expected that one alone"
    fi
    ;;
  mbist)
    simulate mbist_two two +test=mbist
    collect mbist_two two-state
    simulate mbist_four four +test=mbist
    collect mbist_four four-state
    ;;
  xcheck)
    simulate xcheck four +test=xcheck
    collect xcheck four-state

    # without any reset the control outputs stay unknown
    simulate xcheck_no_reset four +test=xcheck +no_reset
    negative xcheck_no_reset "four-state, no reset applied" "hit_ready known"
    ;;
  map)
    for kind in two four; do
      simulate "map_$kind" $kind +netlist +map="${MACRO_MAP:-doc/macro_map.csv}" +macros="${MACRO_MAP_MACROS:-all}"
      collect "map_$kind" "$kind-state"
    done

    # a map that swaps the indices of macros 16 and 17 fails on that check alone
    simulate map_wrong two +netlist +map="${MACRO_MAP_WRONG:-}" +macros=16
    negative map_wrong "two-state, map with macro 17's index for macro 16" "macro 16 index"
    if ! grep -q '^NETSIM END 1 failed' "$out/map_wrong.log"; then
      verdict FAIL "two-state, map with macro 17's index for macro 16: $(grep -c '^FAIL' "$out/map_wrong.log") checks failed, expected that one alone"
    fi
    ;;
  *)
    verdict FAIL "known run $run"
    ;;
esac
finish
