#!/usr/bin/env bash
# ============================================================================
# hand_mutants.sh : one bench run against a set of hand mutants of the RTL
# ============================================================================
# Usage: hand_mutants.sh SET TEST [WORK]
# Copies the RTL and testbench into WORK/src, then builds the testbench on
# that copy and on one copy per patch of tests/SET/, and runs +test=TEST on
# each. Exit status 0 only when the unmutated copy passes and every mutant
# fails or hangs. A mutant that does not apply or does not build counts as
# not caught.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
[[ $# -ge 2 ]] || { echo "usage: hand_mutants.sh SET TEST [WORK]"; exit 2; }
set_name=$1
test_name=$2
work=${3:-build/checks/$set_name}
threads=${CHECK_THREADS:-4}
cd "$root"

fail() {
  echo "FAIL $set_name: $*"
  exit 1
}

shopt -s nullglob
mutants=(tests/"$set_name"/*.patch)
[[ ${#mutants[@]} -gt 0 ]] || fail "no patch in tests/$set_name"

# ----------------------------------------------------------------------------
# Unmutated copy of the sources
# ----------------------------------------------------------------------------
rm -rf "$work"
mkdir -p "$work/src"
cp -r rtl tb design.json "$work/src/"

# The clock gate wrapper instantiates the kit's cell, which has no model.
cat > "$work/cells.v" <<'VERILOG'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latched;
  always @(*) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG

mapfile -t rtl_names < <(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(os.path.basename(name))' "$work/src/design.json")
bench=$work/src/tb/sussexite_agg_tb.sv
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' \
  "$work/src/design.json")

# ----------------------------------------------------------------------------
# Build and run one copy: prints pass, fail or build
# ----------------------------------------------------------------------------
run_copy() {
  local name=$1 rtl=$2
  local sources=()
  for file in "${rtl_names[@]}"; do
    sources+=("$rtl/$file")
  done
  if ! verilator --binary --timing --timescale 1ns/1ps \
         -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
         --top-module "$bench_top" -j "$threads" --build-jobs "$threads" -Mdir "$work/$name/obj" \
         "$work/cells.v" macros/fakeram7_64x256.sv macros/fakeregfile_64x64.sv \
         "${sources[@]}" "$bench" > "$work/$name/build.log" 2>&1; then
    echo build
    return
  fi
  timeout 300 "$work/$name/obj/V$bench_top" +test="$test_name" +period_ns=1 \
    > "$work/$name/run.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$work/$name/run.log" &&
     ! grep -qE '^BENCH FAIL|^error|%Error' "$work/$name/run.log"; then
    echo pass
  else
    echo fail
  fi
}

# ----------------------------------------------------------------------------
# Unmutated copy
# ----------------------------------------------------------------------------
mkdir -p "$work/unmutated"
verdict=$(run_copy unmutated "$work/src/rtl")
printf '%-32s %s\n' unmutated "$verdict"
[[ $verdict == pass ]] || fail "$test_name does not pass on the unmutated copy ($work/unmutated)"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
caught=0
missed=()
for patch in "${mutants[@]}"; do
  name=$(basename "$patch" .patch)
  mkdir -p "$work/$name"
  cp -r "$work/src/rtl" "$work/$name/rtl"
  if ! patch -p1 --batch -s -d "$work/$name" < "$patch" > "$work/$name/patch.log" 2>&1; then
    verdict=apply
  else
    verdict=$(run_copy "$name" "$work/$name/rtl")
  fi
  case $verdict in
    fail)  result="caught";                        caught=$((caught + 1)) ;;
    pass)  result="SURVIVED";                      missed+=("$name") ;;
    build) result="NOT RUN, does not build";       missed+=("$name") ;;
    apply) result="NOT RUN, patch does not apply"; missed+=("$name") ;;
  esac
  first=$(grep -m1 '^error' "$work/$name/run.log" 2> /dev/null || true)
  printf '%-32s %s\n' "$name" "$result"
  [[ -n $first ]] && printf '%-32s   %s\n' "" "$first"
done

echo "$caught of ${#mutants[@]} mutants of $set_name caught by $test_name"
[[ ${#missed[@]} -eq 0 ]] || fail "not caught: ${missed[*]}"
echo "PASS $set_name"
