#!/usr/bin/env bash
set -u -o pipefail

out=build/fourstate
design=design.json
break_rtl=0
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --break) break_rtl=1; shift ;;
    *) echo "usage: $0 [--out DIR] [--design FILE] [--break]" >&2; exit 2 ;;
  esac
done
out=$(realpath -m "$out")
cd "$(dirname "$0")/.."

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

# MODELS
pdk=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cells="$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v $pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
srams="$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
for file in $cells $srams; do
  [ -f "$file" ] || fail "missing model $file"
done

# RTL
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/fourstate.vvp" "$out/compile.log" "$out/run.log"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || fail "cannot read $design"
[ -n "$rtl" ] || fail "$design lists no files"

# With --break, the answer queue's count loses its reset in a copy of the RTL, and the run must fail.
if [ $break_rtl -eq 1 ]; then
  broken=$out/broken_rtl
  mkdir -p "$broken" || fail "cannot create $broken"
  copies=""
  for file in $rtl; do
    cp "$file" "$broken/" || fail "cannot copy $file"
    copies="$copies $broken/$(basename "$file")"
  done
  sed -i "/^ *count *<= *'0;/d" "$broken/answer_queue.sv"
  cmp -s rtl/answer_queue.sv "$broken/answer_queue.sv" && fail "--break found no count reset in rtl/answer_queue.sv"
  echo "fourstate: broken copy of the RTL in $broken (answer_queue count without reset)"
  rtl=$copies
fi

# COMPILE
# Icarus prints a "sorry" line for every conditional timing path of the kit's cells and for constant part
# selects in always_comb. Both are harmless here, so they stay in the log only.
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" \
  tb/fourstate_tb.sv $rtl $srams $cells > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry:" "$out/compile.log" | head -40
  fail "iverilog exited with $status (log in $out/compile.log)"
fi

# RUN
timeout 900 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
grep -v '\$finish called' "$out/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^FOURSTATE FAIL" "$out/run.log" && exit 1
grep -q "^FOURSTATE PASS" "$out/run.log" || fail "the run ended without a result line"
exit 0
