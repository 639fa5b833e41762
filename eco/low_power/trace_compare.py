import argparse
import concurrent.futures
import filecmp
import json
import pathlib
import re
import subprocess
import sys
import time

VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")


class BrokenTrace(Exception):
    pass


def moved(path, move):
    if move and (path == move[0] or path.startswith(move[0] + "/")):
        return move[1] + path[len(move[0]):]
    return path


def design_runs(design_path, move):
    design = json.loads(pathlib.Path(design_path).read_text())
    runs = []
    for line in design["bench"]["plusargs"]:
        args = []
        for word in line.split():
            key, equals, value = word.partition("=")
            args.append(key + equals + moved(value, move) if equals else word)
        name = ",".join(word.lstrip("+") for word in line.split() if not word.startswith("+cases="))
        runs.append((name, args))
    # both sides are built with release 1.4's bench, so only the cases are compared
    bench = [moved(path, move) for path in design["bench"].get("data", [])]
    return runs, bench


def same_tree(first, second):
    compare = filecmp.dircmp(first, second)
    if compare.left_only or compare.right_only or compare.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(first, second, compare.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(compare.left + "/" + name, compare.right + "/" + name) for name in compare.common_dirs)


def same_bench(base_files, other_files):
    if len(base_files) != len(other_files):
        return "the case lists differ"
    for first, second in zip(base_files, other_files):
        if pathlib.Path(first).is_dir():
            equal = pathlib.Path(second).is_dir() and same_tree(first, second)
        else:
            equal = pathlib.Path(second).is_file() and filecmp.cmp(first, second, shallow=False)
        if not equal:
            return f"{first} and {second} differ"
    return None


def run_bench(folder, name, args, period, timeout):
    folder = pathlib.Path(folder)
    trace = folder / f"{name}.trace"
    log = folder / f"{name}.log"
    # a stale trace or log must never stand in for this run's
    trace.unlink(missing_ok=True)
    log.unlink(missing_ok=True)
    command = [str(folder / "obj" / "tb"), *args, f"+period_ns={period}", f"+port_trace={trace}"]
    with open(log, "w") as output:
        try:
            subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, check=False)
        except subprocess.TimeoutExpired:
            output.write(f"\nkilled after {timeout} s\n")


def verdict(log):
    try:
        lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    except FileNotFoundError:
        return "no log"
    found = [line for line in lines if VERDICT.match(line)]
    return found[-1] if found else "no verdict"


def read_trace(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except FileNotFoundError:
        raise BrokenTrace(f"{path}: missing")
    try:
        return parse_trace(lines)
    except BrokenTrace as error:
        raise BrokenTrace(f"{path}: {error}")


def parse_trace(lines):
    if len(lines) < 2 or not lines[0].startswith("inputs ") or not lines[1].startswith("outputs "):
        raise BrokenTrace("no port list")
    inputs = lines[0].split()[1:]
    outputs = lines[1].split()[1:]
    if not lines[-1].startswith("end "):
        raise BrokenTrace("cut short, no end line")
    _, end_events, end_time = lines[-1].split()
    events = []
    last = 0
    for line in lines[2:-1]:
        words = line.split()
        if len(words) < 4 or not words[0].isdigit() or int(words[0]) <= last:
            raise BrokenTrace(f"bad line: {line[:60]}")
        last = int(words[0])
        changes = dict(word.split("=", 1) for word in words[3:])
        events.append((last, words[1], words[2], changes))
    if not events:
        raise BrokenTrace("no edge recorded")
    if last > int(end_events):
        raise BrokenTrace("edge count past the end line")
    return inputs, outputs, events, (int(end_events), end_time)


def first_difference(base_path, other_path, labels):
    base_inputs, base_outputs, base_events, base_end = read_trace(base_path)
    other_inputs, other_outputs, other_events, other_end = read_trace(other_path)
    if (base_inputs, base_outputs) != (other_inputs, other_outputs):
        return "the monitors list different ports", None
    order = base_outputs + base_inputs
    base_state, other_state = {}, {}
    i = j = 0
    while i < len(base_events) or j < len(other_events):
        base_next = base_events[i][0] if i < len(base_events) else None
        other_next = other_events[j][0] if j < len(other_events) else None
        edge = min(e for e in (base_next, other_next) if e is not None)
        stamp = None
        if base_next == edge:
            _, stamp, clocks, changes = base_events[i]
            base_state.update(changes)
            i += 1
        if other_next == edge:
            _, other_stamp, other_clocks, changes = other_events[j]
            if stamp is not None and (stamp, clocks) != (other_stamp, other_clocks):
                return (f"edge {edge} at {stamp} ns ({clocks}) in {labels[0]}, "
                        f"at {other_stamp} ns ({other_clocks}) in {labels[1]}"), None
            stamp, clocks = other_stamp, other_clocks
            other_state.update(changes)
            j += 1
        differing = [port for port in order if base_state.get(port) != other_state.get(port)]
        if differing:
            port = differing[0]
            kind = "output" if port in base_outputs else "input"
            text = (f"edge {edge} at {stamp} ns ({clocks}): {kind} {port} "
                    f"{base_state.get(port)} in {labels[0]}, {other_state.get(port)} in {labels[1]}")
            if len(differing) > 1:
                text += f"; also {', '.join(differing[1:6])}" + (", ..." if len(differing) > 6 else "")
            return text, None
    if base_end != other_end:
        return (f"{labels[0]} ends after {base_end[0]} edges at {base_end[1]} ns, "
                f"{labels[1]} after {other_end[0]} edges at {other_end[1]} ns"), None
    return None, base_end


def main():
    parser = argparse.ArgumentParser(description="bench runs on two builds, port traces compared")
    parser.add_argument("--base", nargs=2, metavar=("BENCH", "DESIGN"), required=True)
    parser.add_argument("--other", nargs=2, metavar=("BENCH", "DESIGN"), required=True)
    parser.add_argument("--move", nargs=2, metavar=("FROM", "TO"),
                        help="source folder of the other design file and the folder to use instead")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    base_bench, base_design = options.base
    other_bench, other_design = options.other
    labels = (pathlib.Path(base_bench).name, pathlib.Path(other_bench).name)
    base_runs, base_files = design_runs(base_design, None)
    other_runs, other_files = design_runs(other_design, options.move)

    problems = []
    if [name for name, _ in base_runs] != [name for name, _ in other_runs]:
        problems.append("the two design files list different runs")
    bench_change = same_bench(base_files, other_files)
    if bench_change:
        problems.append(f"the cases are not the same: {bench_change}")
    if not base_runs:
        problems.append("the design files list no runs")
    for problem in problems:
        print(f"lp-trace: {problem}")

    start = time.monotonic()
    jobs = [(base_bench, name, args) for name, args in base_runs]
    jobs += [(other_bench, name, args) for name, args in other_runs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
        for job in [pool.submit(run_bench, *job, options.period, options.timeout) for job in jobs]:
            job.result()
    print(f"lp-trace: {len(jobs)} runs in {time.monotonic() - start:.0f} s at clk_core {options.period} ns")

    failed = 0
    for name, _ in base_runs:
        verdicts = [verdict(pathlib.Path(folder) / f"{name}.log") for folder in (base_bench, other_bench)]
        traces = [pathlib.Path(folder) / f"{name}.trace" for folder in (base_bench, other_bench)]
        try:
            difference, end = first_difference(*traces, labels)
            result = f"differ: {difference}" if difference else f"identical, {end[0]} edges to {end[1]} ns"
        except BrokenTrace as error:
            difference = result = f"no comparison, trace {error}"
        passed = difference is None and verdicts == ["BENCH PASS", "BENCH PASS"]
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name:<20} {labels[0]} {verdicts[0]:<10}  "
              f"{labels[1]} {verdicts[1]:<10}  {result}")

    if failed or problems:
        print(f"lp-trace: FAIL, {len(base_runs) - failed} of {len(base_runs)} runs alike"
              + (", and the problems above" if problems else ""))
        return 1
    print(f"lp-trace: PASS, {len(base_runs)} of {len(base_runs)} runs alike, {labels[0]} against {labels[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
