#!/usr/bin/env python3
# =============================================================================
# gen_cycle_tables.py: cycle tables from traced bench runs
# =============================================================================

import argparse
import collections
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
import threading
import time

import gen_cases
import jd_cycles
import jd_model as jd

ROOT = jd.repository_root()
TRACE = "tb/jd_pivot_trace.sv"
RUN_LIMIT = 300

# The kit's SRAM model reports every access, several hundred thousand lines a
# slot, so these lines are counted and left out of the logs.
SRAM_REPORT = re.compile(r"^\s*\d+ (Reading|Writing) \S+\.u_macro ")
EVENT = re.compile(r"^PIVOT (\d+) (start|factor|factored|pass|restart|done)(?: (\S+))?$")
SLOT = re.compile(r"slot of case (\S+): (\d+) symbols, (\d+) cycles from strobe to last symbol")


class TraceError(Exception):
    pass


# =============================================================================
# Bench runs
# =============================================================================

def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    return [os.path.join(kit, "sky130_fd_sc_hd", "verilog", "primitives.v"),
            os.path.join(kit, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
            os.path.join(kit, "sky130_sram_macros", "verilog",
                         "sky130_sram_2kbyte_1rw1r_32x512_8.v")]


def write_sources(work):
    """Source list of the bench with the trace bound into the engine."""
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]
    files = kit_models()
    files += [os.path.join(ROOT, path) for path in design["files"] + bench["files"]]
    files.append(os.path.join(ROOT, TRACE))
    for path in files:
        if not os.path.isfile(path):
            raise TraceError("missing source %s" % path)
    path = os.path.join(work, "sources.f")
    with open(path, "w") as handle:
        handle.write("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY="] + files) + "\n")
    return path, design["clocks"][0]["period_ns"]


def simulate(simulator, sources, period, cases, name, work):
    """One run of the bench on a case. Returns the log's path, lines kept and seconds."""
    command = shlex.split(simulator) + ["-f", sources, "+test=case", "+case=" + name,
                                        "+cases=" + cases, "+period_ns=%s" % period]
    log = os.path.join(work, "logs", name + ".log")
    kept = []
    dropped = 0
    begin = time.time()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(RUN_LIMIT, process.kill)
        timer.start()
        for line in process.stdout:
            if SRAM_REPORT.match(line):
                dropped += 1
                continue
            handle.write(line)
            kept.append(line.rstrip("\n"))
        status = process.wait()
        timer.cancel()
        handle.write("# %d SRAM access lines left out, exit %d\n" % (dropped, status))
    seconds = time.time() - begin
    if seconds >= RUN_LIMIT:
        raise TraceError("run of case %s stopped after %d s, see %s" % (name, RUN_LIMIT, log))
    verdicts = [line for line in kept if line.startswith("BENCH")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in " ".join(verdicts):
        raise TraceError("run of case %s failed (exit %d, %s), see %s"
                         % (name, status, verdicts[-1] if verdicts else "no BENCH line", log))
    return log, kept, seconds


# =============================================================================
# Trace
# =============================================================================

def stages_of(name, lines):
    """Stages of a slot from the trace events.

    Factorization counts the cycles from the one in which the pivot unit
    takes its start to the one in which it finishes the factor, both
    included. A pass runs from the end of the step before it to its last
    unknown.
    """
    stages = []
    stage = None
    expected = "start"
    for line in lines:
        match = EVENT.match(line)
        if not match:
            if line.startswith("PIVOT"):
                raise TraceError("case %s: unparsed trace line: %s" % (name, line))
            continue
        cycle, event, value = int(match.group(1)), match.group(2), match.group(3)
        if event == "restart":
            if stage is None or expected not in ("pass forward", "pass backward"):
                raise TraceError("case %s: restart outside a substitution pass at %d" % (name, cycle))
            stage["restarts"] += 1
            continue
        key = event + (" " + value if event == "pass" else "")
        if key != expected:
            raise TraceError("case %s: %s at cycle %d where %s was due" % (name, key, cycle, expected))
        if event == "start":
            stage = {"start": cycle, "restarts": 0}
            expected = "factor"
        elif event == "factor":
            stage["order"] = int(value)
            expected = "factored"
        elif event == "factored":
            stage["factorization"] = cycle - stage["start"] + 1
            stage["factored"] = cycle
            expected = "pass forward"
        elif key == "pass forward":
            stage["forward"] = cycle - stage["factored"]
            stage["forward_end"] = cycle
            expected = "pass backward"
        elif key == "pass backward":
            stage["backward"] = cycle - stage["forward_end"]
            expected = "done"
        else:
            stages.append(stage)
            stage = None
            expected = "start"
    if expected != "start":
        raise TraceError("case %s: trace ends before the stage's %s" % (name, expected))
    if not stages:
        raise TraceError("case %s: no stage in the trace" % name)
    return stages


def slot_length(name, lines):
    for line in lines:
        match = SLOT.search(line)
        if match and match.group(1) == name:
            return int(match.group(3))
    raise TraceError("case %s: the log gives no slot length" % name)


# =============================================================================
# Tables
# =============================================================================

def sweep_tables(traces):
    """Factorization and pass per order, each seen the same in every stage."""
    factorization = collections.defaultdict(set)
    passes = collections.defaultdict(set)
    for name, stages in traces.items():
        count = int(name[len("sweep"):])
        if stages[0]["order"] != count:
            raise TraceError("case %s: first stage of order %d" % (name, stages[0]["order"]))
        for stage in stages:
            if stage["restarts"]:
                raise TraceError("case %s: %d restarts in a sweep slot"
                                 % (name, stage["restarts"]))
            factorization[stage["order"]].add(stage["factorization"])
            passes[stage["order"]].add(stage["forward"])
            passes[stage["order"]].add(stage["backward"])

    table_factorization = [0]
    table_pass = [0]
    for order in range(1, jd.CODES + 1):
        if len(factorization[order]) != 1 or len(passes[order]) != 1:
            raise TraceError("order %d: factorization %s and passes %s differ between stages"
                             % (order, sorted(factorization[order]), sorted(passes[order])))
        table_factorization.append(factorization[order].pop())
        table_pass.append(passes[order].pop())
    return table_factorization, table_pass


def case_restarts(name, stages, factorization, passes):
    """Restarts of a test case and the cycles that they add to its passes.

    Every stage must match the sweep's counts once its restarts are taken
    out, so a case also checks the tables.
    """
    restarts = 0
    cycles = 0
    for stage in stages:
        order = stage["order"]
        extra = stage["forward"] + stage["backward"] - 2 * passes[order]
        if stage["factorization"] != factorization[order] or (extra != 0) != (stage["restarts"] != 0):
            raise TraceError("case %s: stage of order %d takes %d, %d and %d cycles, the sweep "
                             "%d and %d a pass, with %d restarts"
                             % (name, order, stage["factorization"], stage["forward"],
                                stage["backward"], factorization[order], passes[order],
                                stage["restarts"]))
        restarts += stage["restarts"]
        cycles += extra
    return restarts, cycles


def rtl_commit():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    files = design["files"]
    commit = subprocess.run(["git", "log", "-1", "--format=%H", "--"] + files, cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--"] + files, cwd=ROOT,
                             capture_output=True, text=True, check=True).stdout.strip()
    if not commit:
        raise TraceError("no commit holds the RTL")
    return commit[:12] + (" with uncommitted changes" if changed else "")


def format_list(name, values, per_line=9):
    rows = [", ".join("%d" % v for v in values[i:i + per_line])
            for i in range(0, len(values), per_line)]
    indent = " " * (len(name) + 4)
    return "%s = [%s]\n" % (name, (",\n" + indent).join(rows))


def format_dict(name, items, key_format):
    body = ", ".join((key_format + ": %d") % (key, value) for key, value in items)
    return "%s = {%s}\n" % (name, body)


def write_module(path, commit, sweep, cases, factorization, pass_measured, restarts):
    origin = ("Generated by model/gen_cycle_tables.py through make cycle-tables, which "
              "writes it into build/cycle_tables/, from the pivot unit's trace in bench "
              "runs of the sweep slots %s to %s and of the cases %s and %s, on the RTL "
              "of commit %s. Regenerate it rather than edit it. make check-cycle-tables "
              "compares it with a fresh run."
              % (sweep[0], sweep[-1], ", ".join(cases[:-1]), cases[-1], commit))
    text = "\n".join([
        "# " + "=" * 77,
        "# jd_cycles_tables.py: pivot unit counts measured on the RTL",
        "# " + "=" * 77,
        "",
        textwrap.fill(origin, width=79, initial_indent="# ", subsequent_indent="# ",
                      break_on_hyphens=False),
        "",
        "# Factorization of a stage by its order, from the pivot unit's start to",
        "# the end of the factor",
        format_list("FACTORIZATION", factorization),
        "# Substitution passes that differ from the six-cycle recurrence",
        format_dict("PASS_MEASURED", sorted(pass_measured.items()), "%d"),
        "# Restarts in the slots of the test cases and the cycles that they add",
        format_dict("RESTARTS", sorted((k, v[0]) for k, v in restarts.items()), '"%s"'),
        format_dict("RESTART_CYCLES", sorted((k, v[1]) for k, v in restarts.items()), '"%s"'),
    ])
    with open(path, "w") as handle:
        handle.write(text)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Measure the cycle tables on the RTL.")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, given the sources with -f and the plusargs")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "cycle_tables"),
                        help="folder of the sweep cases and the logs (default: build/cycle_tables)")
    parser.add_argument("--out", help="module written (default: WORK/jd_cycles_tables.py)")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"),
                        help="test cases traced for their restarts (default: tests/cases)")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="runs at a time (default: 4)")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    out = arguments.out or os.path.join(work, "jd_cycles_tables.py")
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)

    try:
        commit = rtl_commit()
        sources, period = write_sources(work)

        # Sweep slots
        sweep_folder = os.path.join(work, "cases")
        sweep = sorted(gen_cases.SWEEP)
        for name in sweep:
            gen_cases.write_scenario(sweep_folder, name, gen_cases.SWEEP[name])
        cases = sorted(entry for entry in os.listdir(arguments.cases)
                       if os.path.isdir(os.path.join(arguments.cases, entry)))
        if not cases:
            raise TraceError("no test case in %s" % arguments.cases)
        runs = [(sweep_folder, name) for name in sweep]
        runs += [(os.path.abspath(arguments.cases), name) for name in cases]

        # The first run builds the simulator's cache, the others reuse it.
        results = {}
        begin = time.time()
        first = runs[0]
        results[first[1]] = simulate(arguments.simulator, sources, period, first[0], first[1], work)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = {pool.submit(simulate, arguments.simulator, sources, period, folder, name,
                                   work): name for folder, name in runs[1:]}
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()
        total = time.time() - begin

        traces = {name: stages_of(name, results[name][1]) for _, name in runs}
        factorization, passes = sweep_tables({name: traces[name] for name in sweep})
        restarts = {}
        for name in cases:
            count, cycles = case_restarts(name, traces[name], factorization, passes)
            if count:
                restarts[name] = (count, cycles)
        lengths = {name: slot_length(name, results[name][1]) for _, name in runs}
    except (TraceError, OSError, subprocess.CalledProcessError) as error:
        print("cycle tables: FAIL: %s" % error)
        return 1

    recurrence = {order: jd.SYMBOLS * jd_cycles.RECURRENCE * order + jd_cycles.PASS_START
                  for order in range(1, jd.CODES + 1)}
    pass_measured = {order: passes[order] for order in recurrence
                     if passes[order] != recurrence[order]}
    write_module(out, commit, sweep, cases, factorization, pass_measured, restarts)

    # Report
    print("RTL commit %s, %d runs in %.0f s" % (commit, len(runs), total))
    print()
    print("%5s %14s %6s %11s" % ("order", "factorization", "pass", "recurrence"))
    for order in range(1, jd.CODES + 1):
        print("%5d %14d %6d %11d" % (order, factorization[order], passes[order], recurrence[order]))
    print()

    # Whole slots against the model with these tables and the restarts'
    # cycles, for information
    jd_cycles.FACTORIZATION = factorization
    jd_cycles.PASS_MEASURED = pass_measured
    print("%-12s %7s %9s %9s %9s %8s" % ("case", "seconds", "restarts", "bench", "model", "diff"))
    for folder, name in runs:
        count, cycles = restarts.get(name, (0, 0))
        model = jd_cycles.case_cycles(os.path.join(folder, name)) + cycles
        print("%-12s %7.1f %9d %9d %9d %+8d"
              % (name, results[name][2], count, lengths[name], model, model - lengths[name]))
    print()
    print("wrote %s" % out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
