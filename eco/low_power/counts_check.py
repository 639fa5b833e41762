"""Fail where release 1.5's macro ports spend what its changes remove:
a disabled edge with REN or WEN at 1, a clear of a process already clear, or
more clears of unwritten words than a quarter of release 1.4's."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="release 1.4's counts.csv")
parser.add_argument("--patched", required=True, help="release 1.5's counts.csv")
arguments = parser.parse_args()


def totals(path):
    try:
        with open(path, newline="") as table:
            rows = [row for row in csv.DictReader(table) if row["macro"] == "all"]
    except (OSError, KeyError) as error:
        print(f"FAIL counts: cannot read {path}: {error}")
        sys.exit(1)
    found = {row["line"]: int(row["count"]) for row in rows}
    wanted = ("clk_edges", "write", "disabled_ren", "disabled_wen", "disabled_ren_wen",
              "clear_unused_process_clear", "clear_unused_word_unwritten")
    missing = [line for line in wanted if line not in found]
    if missing or found["clk_edges"] == 0:
        print(f"FAIL counts: {path} lacks {', '.join(missing) or 'clock edges'}")
        sys.exit(1)
    return found


base = totals(arguments.base)
patched = totals(arguments.patched)
problems = []
for line in ("disabled_ren", "disabled_wen", "disabled_ren_wen", "clear_unused_process_clear"):
    if patched[line]:
        problems.append(f"{line} {patched[line]}")
limit = base["clear_unused_word_unwritten"] // 4
if patched["clear_unused_word_unwritten"] > limit:
    problems.append(f"clear_unused_word_unwritten {patched['clear_unused_word_unwritten']} over {limit}")
figures = (f"{patched['write']} writes against {base['write']}, "
           f"{patched['clear_unused_word_unwritten']} clears of unwritten words against "
           f"{base['clear_unused_word_unwritten']}")
if problems:
    print(f"FAIL counts: {'; '.join(problems)} ({figures})")
    sys.exit(1)
print(f"PASS counts: no disabled edge with REN or WEN at 1, no clear of a clear process, {figures}")
