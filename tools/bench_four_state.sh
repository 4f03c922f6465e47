#!/usr/bin/env bash
# ============================================================================
# bench_four_state.sh: every bench run in the four-state simulator
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

jobs=2
out=build/four_state
while getopts "j:o:" option; do
  case $option in
    j) jobs=$OPTARG ;;
    o) out=$OPTARG ;;
    *) echo "usage: $0 [-j JOBS] [-o FOLDER] [RUN ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

command -v poppy >/dev/null || { echo "four-state: poppy is not installed" >&2; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "four-state: PDK_ROOT is not set" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Sources and runs from design.json
# ----------------------------------------------------------------------------

mkdir -p "$out"
kit=$PDK_ROOT/sky130A/libs.ref
models=(
  "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "four-state: missing $model" >&2; exit 1; }
done

python3 - "$out" "${models[@]}" <<'EOF'
import json
import os
import sys

out, models = sys.argv[1], sys.argv[2:]
design = json.load(open("design.json"))
bench = design["bench"]

arguments = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
arguments += ["-D" + name for name in design.get("defines") or []]
arguments += ["-D" + name for name in bench.get("defines") or []]
arguments += ["-I" + folder for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
arguments += ["--timescale", bench.get("timescale") or "1ns/1ps"]
arguments += ["--top", bench["top"]]
files = models + design["files"] + bench["files"]
for path in files:
    if not os.path.isfile(path):
        sys.exit("four-state: missing " + path)
with open(os.path.join(out, "sources.f"), "w") as handle:
    handle.write("\n".join(arguments + files) + "\n")

period = design["clocks"][0]["period_ns"]
with open(os.path.join(out, "runs.txt"), "w") as handle:
    for plusargs in bench["plusargs"]:
        handle.write("%s +period_ns=%s\n" % (plusargs, period))
EOF

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when the simulator exits 0 and the bench's last line is
# BENCH PASS, with no BENCH FAIL before it.
run_one() {
  local plusargs=$1
  local name
  name=$(echo "${plusargs% +period_ns=*}" | sed 's/^+//; s/ +/,/g')
  local log=$out/$name.log
  local status=0
  # shellcheck disable=SC2086
  poppy sim -f "$out/sources.f" --threads 1 --build-threads 1 --seed 1 --stop-after-errors 50 \
    --cache "$out/cache" $plusargs \
    > "$log" 2> "$out/$name.stderr" || status=$?
  local last
  last=$(grep '^BENCH' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "pass $name"
  else
    echo "FAIL $name (exit $status, ${last:-no BENCH line}; $log)"
  fi
}
export -f run_one
export out

# A run is named by its plusargs, as sign-off names it (test=stalls,seed=1).
# With no name given, every run is simulated.
selected=()
while read -r plusargs; do
  name=$(echo "${plusargs% +period_ns=*}" | sed 's/^+//; s/ +/,/g')
  if [ $# -eq 0 ]; then
    selected+=("$plusargs")
  else
    for wanted in "$@"; do
      [ "$wanted" = "$name" ] && selected+=("$plusargs")
    done
  fi
done < "$out/runs.txt"
if [ $# -gt 0 ] && [ ${#selected[@]} -ne $# ]; then
  echo "four-state: not every name given is a run of design.json: $*" >&2
  exit 1
fi

# The simulator keeps its compiled design in the cache, so one run goes
# first and the others reuse it.
results=$out/results.txt
run_one "${selected[0]}" > "$results"
if [ ${#selected[@]} -gt 1 ]; then
  printf '%s\n' "${selected[@]:1}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {} >> "$results"
fi
sort -k2 "$results"

passed=$(grep -c '^pass ' "$results" || true)
failed=$((${#selected[@]} - passed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
