#!/usr/bin/env bash
# =============================================================================
# gate_mutant.sh : bench must catch frame bank 3 held open
# =============================================================================
#
# scripts/gate_mutant.sh [WORK] [MODELS] [SOURCES]
#
# WORK defaults to build/own_checks/gate_mutant. MODELS is the kit cell model
# file that sign-off writes beside its bench build, by default
# build/signoff/own_bench/bench/models.sv. SOURCES is the folder whose rtl/
# is copied, by default the project root.

set -u -o pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
work=$(realpath -m "${1:-build/own_checks/gate_mutant}")
models=$(realpath -m "${2:-build/signoff/own_bench/bench/models.sv}")
sources_root=$(realpath -m "${3:-.}")
export TMPDIR=/tmp

fail() {
  echo "GATE MUTANT FAIL: $*"
  exit 1
}

[ -f "$models" ] || fail "no kit cell models at $models (run signoff with --only design,bench first)"

# =============================================================================
# Sources
# =============================================================================
read_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print(eval(sys.argv[1]))" "$1"
}
rtl_files=$(read_design "' '.join(d['files'])") || fail "design.json unreadable"
bench_files=$(read_design "' '.join(d['bench']['files'])") || fail "design.json unreadable"
bench_top=$(read_design "d['bench']['top']") || fail "design.json unreadable"
workload=$(read_design "[p for p in d['bench']['plusargs'] if p.split()[0] == '+test=workload'][0]") \
  || fail "design.json names no workload run"
period=$(read_design "'%g' % d['clocks'][0]['period_ns']") || fail "design.json unreadable"

# =============================================================================
# Copies
# =============================================================================
# Bank 3 gets its own wrapper, whose gate enable is tied high. The other
# banks keep the original wrapper, so only u_frame_bank_3 is mutated.
rm -rf "$work"
mkdir -p "$work/clean/rtl" "$work/held/rtl"
for file in $rtl_files; do
  cp "$sources_root/$file" "$work/clean/rtl/" || fail "missing $sources_root/$file"
  cp "$sources_root/$file" "$work/held/rtl/"
done

held_top="$work/held/rtl/strahan_fsc.sv"
sed -i 's/^\(\s*\)fsc_frame_bank\(\s\+u_frame_bank_3\s*(\)/\1fsc_frame_bank_held\2/' "$held_top"
sed -e 's/^module fsc_frame_bank\b/module fsc_frame_bank_held/' \
    -e 's/^\(\s*\.enable\s*\)(ce)/\1(1'"'"'b1)/' \
    "$sources_root/rtl/fsc_frame_bank.sv" >> "$held_top"
[ "$(grep -c 'fsc_frame_bank_held' "$held_top")" -eq 2 ] || fail "bank 3 wrapper not replaced in the copy"
[ "$(grep -c "\.enable\s*(1'b1)" "$held_top")" -eq 1 ] || fail "gate enable not tied in the copy"

# =============================================================================
# Build and run
# =============================================================================
# Verilator options as in sign-off's bench build
build_and_run() {
  local copy="$work/$1" sources=""
  for file in $rtl_files; do sources+=" $copy/rtl/$(basename "$file")"; done
  local bench=""
  for file in $bench_files; do bench+=" $root/$file"; done

  timeout 1800 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$copy/obj" --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
    --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
    -I"$root/tb" -I"$copy/rtl" -I"$root" "$models" $sources $bench \
    > "$copy/build.log" 2>&1 || fail "$1 copy did not verilate, see $copy/build.log"
  timeout 1800 make -s -C "$copy/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$copy/compile.log" 2>&1 || fail "$1 copy did not compile, see $copy/compile.log"

  timeout 300 "$copy/obj/bench" +verilator+seed+1 $workload +period_ns="$period" > "$copy/run.log" 2>&1
  echo $? > "$copy/run.code"
}

# Timeout's own code means the run hung, which counts as caught for the
# mutant but as a failure for the clean copy.
passed() {
  local copy="$work/$1"
  [ "$(cat "$copy/run.code")" -eq 0 ] || return 1
  grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$copy/run.log" && return 1
  [ "$(grep -v '^- ' "$copy/run.log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ]
}

build_and_run clean
passed clean || fail "the unmutated copy fails the workload run, see $work/clean/run.log"

build_and_run held
passed held && fail "the bench passes with bank 3's gate held open, see $work/held/run.log"
caught=$(grep -m 1 'a_bank_clk_only_with_ce' "$work/held/run.log") \
  || fail "the run fails without naming a_bank_clk_only_with_ce, see $work/held/run.log"

echo "GATE MUTANT PASS: caught by ${caught#*%Error: }"
