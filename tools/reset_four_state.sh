#!/usr/bin/env bash
# ============================================================================
# reset_four_state.sh: each reset of a netlist from all-x, four states
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

out=build/reset_sim
limit=1800
threads=4
while getopts "o:t:j:" option; do
  case $option in
    o) out=$OPTARG ;;
    t) limit=$OPTARG ;;
    j) threads=$OPTARG ;;
    *) echo "usage: $0 [-o FOLDER] [-t SECONDS] [-j THREADS] [NETLIST]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
netlist=${1:-build/jd_engine/6_final.v}

fail() {
  echo "reset simulation: $*" >&2
  echo "reset simulation FAIL"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "missing netlist $netlist"
grep -q '^module jd_engine\b' "$netlist" || fail "$netlist holds no module jd_engine"

kit=$PDK_ROOT/sky130A/libs.ref
models=(
  "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing $model"
done

mkdir -p "$out"
rm -f "$out/simulation.log" "$out/simulation.stderr"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Flops take a clock-to-output of one time step (UNIT_DELAY) while every
# other cell has none, so that the depth of the clock tree races no flop.
# No --x-initial or -initreg is given: every flop and latch starts at x.
cat > "$out/sources.f" <<EOF
-DFUNCTIONAL
--timescale 1ns/1ps
-nospecify
--top netlist_reset_tb
${models[0]}
${models[1]}
${models[2]}
$netlist
tb/netlist_reset_tb.sv
EOF

started=$(date +%s)
sim_status=0
timeout "$limit" poppy sim -f "$out/sources.f" "-DUNIT_DELAY=#1" \
  --threads "$threads" --build-threads "$threads" --seed 1 --cache "$out/cache" \
  > "$out/simulation.log" 2> "$out/simulation.stderr" || sim_status=$?
finished=$(date +%s)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

grep -v '^OUTPUT \|^CASE \|^RESET ' "$out/simulation.log" | grep ' ns: ' || true
echo
format="%-10s %5s %8s %9s %8s %12s %11s  %s\n"
printf "$format" output reset samples "in reset" unknown "wrong reset" "wrong after" result
outputs=0
while read -r _ name _ value _ samples _ in_reset _ unknown _ wrong_reset _ wrong_after result; do
  printf "$format" "$name" "$value" "$samples" "$in_reset" "$unknown" "$wrong_reset" "$wrong_after" "$result"
  outputs=$((outputs + 1))
done < <(grep '^OUTPUT ' "$out/simulation.log" || true)
echo

# Reset cases
format="%-15s %-10s %8s %9s %6s %7s  %s\n"
printf "$format" case resets samples "in reset" reads errors result
cases=0
failed_cases=0
while read -r _ name _ resets _ samples _ in_reset _ reads _ errors result; do
  printf "$format" "$name" "$resets" "$samples" "$in_reset" "$reads" "$errors" "$result"
  cases=$((cases + 1))
  [ "$result" = pass ] || failed_cases=$((failed_cases + 1))
done < <(grep '^CASE ' "$out/simulation.log" || true)
echo "simulation $((finished - started)) s"

verdict=$(grep '^RESET ' "$out/simulation.log" | tail -n 1 || true)
reason=""
if [ "$sim_status" -eq 124 ]; then
  reason="simulation timed out after $limit s"
elif [ "$sim_status" -ne 0 ]; then
  reason="simulator exit $sim_status (see $out/simulation.stderr)"
elif [ -z "$verdict" ]; then
  reason="no verdict from the testbench"
elif [ "$outputs" -ne 4 ]; then
  reason="$outputs of 4 outputs reported"
elif [ "$cases" -ne 3 ]; then
  reason="$cases of 3 reset cases reported"
elif [ "$failed_cases" -ne 0 ]; then
  reason="$failed_cases of 3 reset cases failed"
elif [ "$verdict" != "RESET PASS" ]; then
  reason=$verdict
fi

if [ -n "$reason" ]; then
  echo "reset simulation FAIL: $reason"
  exit 1
fi
echo "reset simulation PASS: $netlist"
