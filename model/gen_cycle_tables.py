#!/usr/bin/env python3
# =============================================================================
# gen_cycle_tables.py: cycle tables from traced bench runs
# =============================================================================

import argparse
import ast
import collections
import concurrent.futures
import hashlib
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

# Model sources that shape the tables: the generator, the sweep slots and the
# recurrence that the passes are compared with
MODEL_FILES = ["model/gen_cycle_tables.py", "model/gen_cases.py", "model/jd_cycles.py",
               "model/jd_model.py"]

# The kit's SRAM model reports every access, several hundred thousand lines a
# slot, so these lines are counted and left out of the logs.
SRAM_REPORT = re.compile(r"^\s*\d+ (Reading|Writing) \S+\.u_macro ")
EVENT = re.compile(r"^PIVOT (\d+) (start|factor|factored|pass|done)(?: (\S+))?$")
SLOT = re.compile(r"slot of case (\S+): (\d+) symbols, (\d+) cycles from strobe to last symbol")


class TraceError(Exception):
    pass


# =============================================================================
# Bench runs
# =============================================================================

def kit_folder():
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")


def kit_models():
    kit = kit_folder()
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
        key = event + (" " + value if event == "pass" else "")
        if key != expected:
            raise TraceError("case %s: %s at cycle %d where %s was due" % (name, key, cycle, expected))
        if event == "start":
            stage = {"start": cycle}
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


def check_case(name, stages, factorization, passes):
    """Every stage of a test case must take the sweep's counts, so a case also
    checks the tables."""
    for stage in stages:
        order = stage["order"]
        if (stage["factorization"] != factorization[order] or stage["forward"] != passes[order]
                or stage["backward"] != passes[order]):
            raise TraceError("case %s: stage of order %d takes %d, %d and %d cycles, the sweep "
                             "%d and %d a pass"
                             % (name, order, stage["factorization"], stage["forward"],
                                stage["backward"], factorization[order], passes[order]))


# =============================================================================
# Inputs and their key
# =============================================================================

def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(os.path.basename(path).encode() + b"\0")
            hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()[:16]


def case_folders(cases):
    folder = os.path.abspath(cases)
    if not os.path.isdir(folder):
        raise TraceError("no folder of test cases %s" % cases)
    names = sorted(entry for entry in os.listdir(folder)
                   if os.path.isdir(os.path.join(folder, entry)))
    if not names:
        raise TraceError("no test case in %s" % cases)
    return folder, names


def inputs(cases):
    """Every file that the tables depend on, by name: a list of (name, paths)."""
    design = json.load(open(os.path.join(ROOT, "design.json")))
    entries = [("design.json", ["design.json"])]
    sources = design["files"] + design["bench"]["files"] + [TRACE] + MODEL_FILES
    entries += [(path, [path]) for path in sources]
    folder, names = case_folders(cases)
    for name in names:
        case = os.path.join(folder, name)
        files = sorted(os.path.join(case, entry) for entry in os.listdir(case))
        entries.append((os.path.relpath(case, ROOT) + "/", files))
    entries += [("kit " + os.path.basename(path), [path]) for path in kit_models()]

    # A model module imported here but missing from the list would change the
    # tables without changing their key. The committed tables reach the bench
    # only as the slot estimate that it prints, so they stay out of their own key.
    model = os.path.realpath(os.path.join(ROOT, "model"))
    listed = {os.path.realpath(os.path.join(ROOT, path)) for path in MODEL_FILES}
    for module in list(sys.modules.values()):
        path = getattr(module, "__file__", None)
        if not path or os.path.dirname(os.path.realpath(path)) != model:
            continue
        if os.path.realpath(path) not in listed and os.path.basename(path) != "jd_cycles_tables.py":
            raise TraceError("model/%s is used but is not an input of the tables"
                             % os.path.basename(path))

    resolved = []
    for name, paths in entries:
        paths = [os.path.join(ROOT, path) for path in paths]
        for path in paths:
            if not os.path.isfile(path):
                raise TraceError("missing input %s" % path)
        resolved.append((name, paths))
    return resolved


def input_key(cases):
    return {name: digest(paths) for name, paths in inputs(cases)}


def committed_key(module):
    """INPUTS of a tables module, read without importing it."""
    try:
        tree = ast.parse(open(module).read(), module)
    except (OSError, SyntaxError) as error:
        raise TraceError("cannot read %s: %s" % (module, error))
    for node in tree.body:
        if isinstance(node, ast.Assign) and [getattr(t, "id", None) for t in node.targets] == ["INPUTS"]:
            try:
                return ast.literal_eval(node.value)
            except ValueError:
                break
    raise TraceError("%s holds no INPUTS key" % module)


def check_key(module, cases):
    """Compares a tables module's key with the inputs as they are. Returns the faults."""
    held = committed_key(module)
    current = input_key(cases)
    faults = []
    for name in current:
        if name not in held:
            faults.append("%s is an input that the tables do not name" % name)
        elif held[name] != current[name]:
            faults.append("%s changed (tables %s, now %s)" % (name, held[name], current[name]))
    for name in held:
        if name not in current:
            faults.append("%s is named by the tables but is no input" % name)
    return faults, len(current)


def format_list(name, values, per_line=9):
    rows = [", ".join("%d" % v for v in values[i:i + per_line])
            for i in range(0, len(values), per_line)]
    indent = " " * (len(name) + 4)
    return "%s = [%s]\n" % (name, (",\n" + indent).join(rows))


def format_dict(name, items, key_format):
    body = ", ".join((key_format + ": %d") % (key, value) for key, value in items)
    return "%s = {%s}\n" % (name, body)


def format_key(key):
    width = max(len(name) for name in key) + 3
    rows = ["    %s %s," % (('"%s":' % name).ljust(width), '"%s"' % value)
            for name, value in key.items()]
    return "INPUTS = {\n%s\n}\n" % "\n".join(rows)


def write_module(path, key, sweep, cases, factorization, pass_measured):
    origin = ("Generated by model/gen_cycle_tables.py through make cycle-tables, which "
              "writes it into build/cycle_tables/, from the pivot unit's trace in bench "
              "runs of the sweep slots %s to %s and of the cases %s and %s. "
              "Regenerate it rather than edit it. The counts hold for the inputs "
              "in INPUTS, and make check-cycle-tables fails when one of them has "
              "another content or a fresh run gives other counts."
              % (sweep[0], sweep[-1], ", ".join(cases[:-1]), cases[-1]))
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
        "# Content of each input: the first 16 hex digits of a SHA-256 over the",
        "# name and SHA-256 of each of its files, a case folder's in name order",
        format_key(key),
    ])
    with open(path, "w") as handle:
        handle.write(text)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Measure the cycle tables on the RTL.")
    parser.add_argument("--simulator",
                        help="simulator command, given the sources with -f and the plusargs")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "cycle_tables"),
                        help="folder of the sweep cases and the logs (default: build/cycle_tables)")
    parser.add_argument("--out", help="module written (default: WORK/jd_cycles_tables.py)")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"),
                        help="test cases traced against the tables (default: tests/cases)")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="runs at a time (default: 4)")
    parser.add_argument("--check-key", metavar="MODULE",
                        help="only compare the key of a tables module with the inputs, no runs")
    arguments = parser.parse_args()

    # Key alone
    if arguments.check_key:
        try:
            faults, count = check_key(arguments.check_key, arguments.cases)
        except (TraceError, OSError, ValueError, KeyError) as error:
            print("cycle tables: FAIL: %s" % error)
            return 1
        for fault in faults:
            print("cycle tables: FAIL: %s" % fault)
        if faults:
            print("cycle tables: FAIL: %d of %d inputs differ from the key of %s, so the tables "
                  "must be made again (make cycle-tables)" % (len(faults), count, arguments.check_key))
            return 1
        print("cycle tables: key of %s matches its %d inputs" % (arguments.check_key, count))
        return 0

    if not arguments.simulator:
        parser.error("--simulator is needed to measure the tables")
    work = os.path.abspath(arguments.work)
    out = arguments.out or os.path.join(work, "jd_cycles_tables.py")
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)

    try:
        key = input_key(arguments.cases)
        sources, period = write_sources(work)

        # Sweep slots
        sweep_folder = os.path.join(work, "cases")
        sweep = sorted(gen_cases.SWEEP)
        for name in sweep:
            gen_cases.write_scenario(sweep_folder, name, gen_cases.SWEEP[name])
        case_folder, cases = case_folders(arguments.cases)
        runs = [(sweep_folder, name) for name in sweep]
        runs += [(case_folder, name) for name in cases]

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
        for name in cases:
            check_case(name, traces[name], factorization, passes)
        lengths = {name: slot_length(name, results[name][1]) for _, name in runs}

        # An input edited while the runs went on would leave a key that the
        # counts do not belong to.
        after = input_key(arguments.cases)
        changed = sorted(name for name in set(key) | set(after) if key.get(name) != after.get(name))
        if changed:
            raise TraceError("inputs changed during the runs: %s" % ", ".join(changed))
    except (TraceError, OSError, subprocess.CalledProcessError) as error:
        print("cycle tables: FAIL: %s" % error)
        return 1

    recurrence = {order: jd.SYMBOLS * jd_cycles.RECURRENCE * order + jd_cycles.PASS_START
                  for order in range(1, jd.CODES + 1)}
    pass_measured = {order: passes[order] for order in recurrence
                     if passes[order] != recurrence[order]}
    write_module(out, key, sweep, cases, factorization, pass_measured)

    # Report
    print("%d inputs keyed, %d runs in %.0f s" % (len(key), len(runs), total))
    print()
    print("%5s %14s %6s %11s" % ("order", "factorization", "pass", "recurrence"))
    for order in range(1, jd.CODES + 1):
        print("%5d %14d %6d %11d" % (order, factorization[order], passes[order], recurrence[order]))
    print()

    # Whole slots against the model with these tables, for information
    jd_cycles.FACTORIZATION = factorization
    jd_cycles.PASS_MEASURED = pass_measured
    print("%-12s %7s %9s %9s %8s" % ("case", "seconds", "bench", "model", "diff"))
    for folder, name in runs:
        model = jd_cycles.case_cycles(os.path.join(folder, name))
        print("%-12s %7.1f %9d %9d %+8d"
              % (name, results[name][2], lengths[name], model, model - lengths[name]))
    print()
    print("wrote %s" % out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
