#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Clocking and reset testbenches over several seeds
# ----------------------------------------------------------------------------

# Usage: tests/clocking/run.sh 'SIMULATOR' [FAULT]
# SIMULATOR is the simulator's command line with {list}, {top} and {seed} in
# place of a file list, the top module and a seed, as the make include in
# tools/ gives it: '$(call run_sim,{list},{top},{seed})'. With FAULT, the name
# of a patch in tests/cases/clocking/, some run must fail and none may break.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
simulate=${1:?usage: run.sh SIMULATOR [FAULT]}
fault=${2:-}
out=${BUILD:-$root/build}/clocking/${fault:-clean}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [[ ! -f $models ]]; then
  echo "clocking: no kit cell models at $models"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out/rtl"

# Sources, patched for a fault
for name in dpoa_occ dpoa_clock_mux dpoa_clock_gate dpoa_sync dpoa_reset_sync; do
  cp "$root/rtl/$name.sv" "$out/rtl/"
done
if [[ -n $fault ]]; then
  patch -p1 --quiet -d "$out" < "$root/tests/cases/clocking/$fault.patch"
fi

cat > "$out/controllers.f" <<LIST
+incdir+$root/tests/clocking
$root/tests/clocking/dpoa_clocking_tb.sv
$root/tests/clocking/dpoa_clock_source.sv
$root/tests/clocking/dpoa_clock_monitor.sv
$root/tests/clocking/dpoa_capture_latency.sv
$out/rtl/dpoa_occ.sv
$out/rtl/dpoa_clock_mux.sv
$out/rtl/dpoa_clock_gate.sv
$out/rtl/dpoa_sync.sv
$models
LIST

cat > "$out/reset.f" <<LIST
+incdir+$root/tests/clocking
$root/tests/clocking/dpoa_reset_sync_tb.sv
$root/tests/clocking/dpoa_clock_source.sv
$out/rtl/dpoa_reset_sync.sv
LIST

passed=0
failed=0
broken=0

# One run: the bench must reach its end and pass
run() {
  local list=$1 top=$2 seed=$3 extra=${4:-}
  local log=$out/$top.$seed.log
  local command=${simulate//\{list\}/$out/$list}
  command=${command//\{top\}/$top}
  command=${command//\{seed\}/$seed}
  (cd "$out" && timeout 300 bash -c "$command $extra") > "$log" 2>&1 || true

  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "$top seed $seed: pass, $(grep -m1 -o '[0-9]* passed' "$log" | cut -d' ' -f1) checks"
  elif grep -qx "BENCH FAIL" "$log" || grep -q "watchdog" "$log"; then
    failed=$((failed + 1))
    echo "$top seed $seed: FAIL, see $log"
  else
    broken=$((broken + 1))
    echo "$top seed $seed: did not run to its end, see $log"
  fi
}

# Controllers from random storage on seeds 1 to 8, from unknown storage on 9
for seed in 1 2 3 4 5 6 7 8; do
  run controllers.f dpoa_clocking_tb "$seed"
done
run controllers.f dpoa_clocking_tb 9 +x_start

# Least count to the first capture pulse over the controller runs
awk '/^first pulse after the first stage: least/ {
       if ($12 > 0 && (core_windows == 0 || $8 < core)) core = $8 + 0
       if ($18 > 0 && (link_windows == 0 || $14 < link)) link = $14 + 0
       core_windows += $12
       link_windows += $18
     }
     END {
       core_text = core_windows ? sprintf("%d core cycles in %d windows", core, core_windows) : "no core window timed"
       link_text = link_windows ? sprintf("%d link cycles in %d windows", link, link_windows) : "no link window timed"
       print "clocking: least count from the first stage to the first capture pulse, " core_text ", " link_text
     }' "$out"/dpoa_clocking_tb.*.log

for seed in 1 2 3; do
  run reset.f dpoa_reset_sync_tb "$seed"
done

if [[ -n $fault ]]; then
  echo "fault $fault: caught by $failed of $((passed + failed + broken)) runs"
  [[ $failed -gt 0 && $broken -eq 0 ]]
  exit
fi
echo "clocking: $passed passed, $((failed + broken)) failed"
[[ $failed -eq 0 && $broken -eq 0 ]]
