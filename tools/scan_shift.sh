#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh: scan chains of a netlist traced and shifted
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

out=build/scan_shift
extra=64
limit=3600
threads=4
seed=1
while getopts "o:n:t:j:s:" option; do
  case $option in
    o) out=$OPTARG ;;
    n) extra=$OPTARG ;;
    t) limit=$OPTARG ;;
    j) threads=$OPTARG ;;
    s) seed=$OPTARG ;;
    *) echo "usage: $0 [-o FOLDER] [-n EXTRA_BITS] [-t SECONDS] [-j THREADS] [-s SEED] [NETLIST]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
netlist=${1:-build/jd_engine/6_final.v}

fail() {
  echo "scan shift: $*" >&2
  echo "scan shift FAIL"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ "$extra" -ge 16 ] || fail "the pattern must be at least 16 bits longer than the longest chain"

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
rm -f "$out/chains.txt" "$out/plusargs.f" "$out/simulation.log" "$out/simulation.stderr"
started=$(date +%s)

# ----------------------------------------------------------------------------
# Chains traced in the netlist
# ----------------------------------------------------------------------------

# Each chain is followed from scan_in[i] through buffers and inverter pairs
# to the scan input of the next flop, until it reaches scan_out[i]. The
# clock of each flop is traced back to its port through the clock tree and
# the clock gates. Spare flops are told by the prefix and cell names of the
# spare plan, and counted in each chain.
trace_status=0
python3 - "$netlist" "$out" "$extra" flow/spare_plan.tcl <<'EOF' || trace_status=$?
import os
import re
import sys

path, out, extra, plan_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
chains = 9
text = open(path).read()

# Spare plan: name prefix, and the name suffix and kind of each cell of a
# cluster
plan = open(plan_path).read()
prefix = re.search(r"^set spare_prefix\s+(\S+)\s*$", plan, re.M)
contents = re.search(r"^set spare_contents\s*\{(.*?)\}", plan, re.M | re.S)
if not prefix or not contents or len(contents.group(1).split()) % 3:
    sys.exit("no spare prefix or cluster contents in %s" % plan_path)
prefix = prefix.group(1)
fields = contents.group(1).split()
spare_kinds = dict(zip(fields[0::3], fields[2::3]))
spare_flop_suffixes = sorted(suffix for suffix, kind in spare_kinds.items() if kind in ("flop", "flop_reset"))
if not spare_flop_suffixes:
    sys.exit("no spare flop in the cluster contents of %s" % plan_path)

def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression.split()[0]
    return re.sub(r"\s+", "", expression)

# Nets joined by assign statements
alias = {}

def root(net):
    while net in alias:
        net = alias[net]
    return net

for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", text, re.M):
    first, second = root(net_name(left)), root(net_name(right))
    if first != second:
        alias[first] = second

# Instances, loads and drivers
output_pins = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
instance_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
cells = {}
pins = {}
loads = {}
drivers = {}
for cell, name, body in instance_pattern.findall(text):
    cells[name] = cell
    pins[name] = {}
    for pin, expression in pin_pattern.findall(body):
        expression = expression.strip()
        if not expression or expression.startswith("{"):
            continue
        net = root(net_name(expression))
        pins[name][pin] = net
        if pin in output_pins or pin.startswith("dout"):
            drivers[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))
listed = len(re.findall(r"^\s*sky130_\w+\s", text, re.M))
if not cells or len(cells) != listed:
    sys.exit("%d of %d cell instances parsed in %s" % (len(cells), listed, path))

def kind(name):
    cell = cells[name]
    if re.search(r"__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$", cell):
        return "buffer"
    if re.search(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$", cell):
        return "inverter"
    if re.search(r"__s?dlclkp_\d+$", cell):
        return "clock gate"
    return "other"

scan_flops = sorted(name for name in cells if "SCD" in pins[name])
ports = {root(port): port for port in ["clk", "reg_clk"] + ["scan_out[%d]" % i for i in range(chains)]}

# Scan inputs and ports reached from a net through buffers and inverters
def reach(net):
    found, ends, stack, seen = [], [], [(net, 0)], set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            ends.append((ports[net], inverted))
        for name, pin in loads.get(net, []):
            if pin == "SCD":
                found.append((name, inverted))
            elif pin == "A" and kind(name) == "buffer":
                stack.append((pins[name].get("X"), inverted))
            elif pin == "A" and kind(name) == "inverter":
                stack.append((pins[name].get("Y"), 1 - inverted))
    return found, ends

def clock_of(name):
    net = pins[name].get("CLK")
    for depth in range(64):
        if net is None:
            return "?"
        if net in ports and ports[net] in ("clk", "reg_clk"):
            return ports[net]
        driver = drivers.get(net)
        if driver is None:
            return "?"
        if kind(driver) in ("buffer", "inverter"):
            net = pins[driver].get("A")
        elif kind(driver) == "clock gate":
            net = pins[driver].get("CLK")
        else:
            return "?"
    return "?"

chained = {}
rows = []
for chain in range(chains):
    members, clocks, problem = [], set(), ""
    net = root("scan_in[%d]" % chain)
    while True:
        found, ends = reach(net)
        ends = [end for end in ends if end[0].startswith("scan_out")]
        if len(found) > 1:
            problem = "branches to %d scan inputs after %d flops" % (len(found), len(members))
            break
        if found and ends:
            problem = "reaches %s and a scan input after %d flops" % (ends[0][0], len(members))
            break
        if ends:
            port, inverted = ends[0]
            if port != "scan_out[%d]" % chain:
                problem = "ends on %s after %d flops" % (port, len(members))
            elif inverted:
                problem = "inverted on its way to %s" % port
            break
        if not found:
            problem = "broken after %d flops (%s reaches no scan input)" % (len(members), net)
            break
        flop, inverted = found[0]
        if inverted:
            problem = "inverted into %s" % flop
            break
        if flop in chained:
            problem = "runs into %s of chain %d" % (flop, chained[flop])
            break
        chained[flop] = chain
        members.append(flop)
        clocks.add(clock_of(flop))
        net = pins[flop].get("Q")
        if net is None:
            problem = "%s has no Q net" % flop
            break
    if not problem and len(clocks) != 1:
        problem = "flops on clocks %s" % ", ".join(sorted(clocks))
    if not problem and "?" in clocks:
        problem = "a flop clock not traced to a port"
    clock = clocks.pop() if len(clocks) == 1 else ("mixed" if clocks else "-")
    rows.append((chain, clock, len(members), problem))

unchained = [name for name in scan_flops if name not in chained]
longest = max(row[2] for row in rows)
bits = longest + extra

# Spare cells by cluster. Every cluster must hold each spare flop of the
# plan as a scan flop, and the netlist as many clusters and cells as the
# spare stage's report beside it, or no chain's spare count stands.
def bare(name):
    return name[1:] if name.startswith("\\") else name

clusters = {}
spare_problems = []
for name in cells:
    if not bare(name).startswith(prefix):
        continue
    match = re.match(r"(.+)_([^_]+)$", bare(name)[len(prefix):])
    if not match or match.group(2) not in spare_kinds:
        spare_problems.append("%s is not named as a cell of the spare plan" % bare(name))
        continue
    clusters.setdefault(match.group(1), {})[match.group(2)] = name
spare_flops = set()
for cluster, members in sorted(clusters.items()):
    for suffix in spare_flop_suffixes:
        name = members.get(suffix)
        if name is None or name not in pins or "SCD" not in pins[name]:
            spare_problems.append("cluster %s has no spare scan flop %s" % (cluster, suffix))
        else:
            spare_flops.add(name)
spare_cells = sum(len(members) for members in clusters.values())
stage_report = os.path.join(os.path.dirname(path), "reports", "spares_created.txt")
if os.path.exists(stage_report):
    summary = re.search(r"^spares: (\d+) clusters .*, (\d+) cells$", open(stage_report).read(), re.M)
    if not summary:
        spare_problems.append("no summary line in %s" % stage_report)
    elif (int(summary.group(1)), int(summary.group(2))) != (len(clusters), spare_cells):
        spare_problems.append("%s clusters and %s cells in %s, %d and %d in the netlist"
                              % (summary.group(1), summary.group(2), stage_report, len(clusters), spare_cells))

with open(out + "/chains.txt", "w") as handle:
    for chain, clock, length, problem in rows:
        spares = sum(1 for name in chained if chained[name] == chain and name in spare_flops)
        handle.write("%d %s %d %s %s\n" % (chain, clock, length, "-" if spare_problems else spares, problem or "traced"))
    handle.write("scan flops %d, on chains %d, unchained %d\n" % (len(scan_flops), len(chained), len(unchained)))
    for name in unchained[:5]:
        handle.write("unchained %s\n" % name)
    handle.write("spare flops %d in %d clusters of %d cells, on chains %d\n"
                 % (len(spare_flops), len(clusters), spare_cells, sum(1 for name in spare_flops if name in chained)))
    for problem in spare_problems[:5]:
        handle.write("spare problem %s\n" % problem)

with open(out + "/plusargs.f", "w") as handle:
    handle.write("+bits=%d\n" % bits)
    for chain, clock, length, problem in rows:
        handle.write("+length%d=%d\n" % (chain, 0 if problem else length))
        handle.write("+clock%d=%d\n" % (chain, 1 if clock == "reg_clk" else 0))

broken = [row for row in rows if row[3]]
sys.exit(1 if broken or unchained or spare_problems else 0)
EOF
[ -f "$out/chains.txt" ] || fail "the netlist could not be traced"
traced=$(date +%s)

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# Flops take a clock-to-output of one time step (UNIT_DELAY) while every
# other cell has none, so that the depth of the clock tree races no flop.
cat > "$out/sources.f" <<EOF
-DFUNCTIONAL
--timescale 1ns/1ps
-nospecify
--top scan_shift_tb
${models[0]}
${models[1]}
${models[2]}
$netlist
tb/scan_shift_tb.sv
EOF

sim_status=0
timeout "$limit" poppy sim -f "$out/sources.f" -f "$out/plusargs.f" "-DUNIT_DELAY=#1" +seed="$seed" \
  --threads "$threads" --build-threads "$threads" --seed "$seed" --cache "$out/cache" \
  > "$out/simulation.log" 2> "$out/simulation.stderr" || sim_status=$?
finished=$(date +%s)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

failed=0
printf "%-6s %-8s %6s %6s  %s\n" chain clock length spare result
while read -r chain clock length spares problem; do
  [[ $chain =~ ^[0-9]+$ ]] || continue
  line=$(grep "^CHAIN $chain " "$out/simulation.log" || true)
  if [ "$problem" != "traced" ]; then
    result="FAIL (netlist: $problem)"
  elif [ -z "$line" ]; then
    result="FAIL (no result from the simulation)"
  else
    result=$(echo "$line" | sed 's/.* unknown *[0-9]* //')
    if [ "$result" != "pass" ]; then
      result="$result ($(echo "$line" | sed 's/.*\(mismatches.*unknown *[0-9]*\).*/\1/'))"
    fi
  fi
  [ "$result" = "pass" ] || failed=$((failed + 1))
  printf "%-6s %-8s %6s %6s  %s\n" "$chain" "$clock" "$length" "$spares" "$result"
done < "$out/chains.txt"

grep '^scan flops\|^unchained\|^spare' "$out/chains.txt"

# The stitch report beside the netlist, where there is one, is shown for
# comparison only: the traced netlist decides.
report=$(dirname "$netlist")/reports/scan_chains.txt
if [ -f "$report" ]; then
  differ=$(awk 'NR == FNR { if ($1 ~ /^[0-9]+$/) traced[$1] = $3; next }
                $1 == "chain" && traced[$2] != $4 { printf " %s", $2 }' "$out/chains.txt" "$report")
  if [ -n "$differ" ]; then
    echo "stitch report $report: lengths differ on chains$differ"
  else
    echo "stitch report $report: same lengths"
  fi
fi
bits=$(sed -n 's/^+bits=//p' "$out/plusargs.f")
verdict=$(grep '^SCAN ' "$out/simulation.log" | tail -n 1 || true)
echo "pattern $bits bits, trace $((traced - started)) s, simulation $((finished - traced)) s"

reason=""
if [ "$sim_status" -eq 124 ]; then
  reason="simulation timed out after $limit s"
elif [ "$sim_status" -ne 0 ]; then
  reason="simulator exit $sim_status (see $out/simulation.stderr)"
elif [ -z "$verdict" ]; then
  reason="no verdict from the testbench"
elif [[ $verdict != "SCAN PASS"* ]]; then
  reason=$verdict
elif grep -q '^spare problem' "$out/chains.txt"; then
  reason="spare count of the chains not determined"
elif [ "$trace_status" -ne 0 ]; then
  reason="netlist trace found a broken or unchained flop"
elif [ "$failed" -ne 0 ]; then
  reason="$failed chains failed"
fi

if [ -n "$reason" ]; then
  echo "scan shift FAIL: $reason"
  exit 1
fi
echo "scan shift PASS: $(grep -c '^[0-9]' "$out/chains.txt") chains of $netlist"
