"""Run a command and write the peak of the summed resident memory of its
process session, sampled every second, to a file."""
import argparse
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--interval", type=float, default=1.0)
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
if not command:
    sys.exit("peak_memory: no command")

page = os.sysconf("SC_PAGE_SIZE")


def session_rss(session):
    total = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            if int(fields[3]) != session:
                continue
            with open(f"/proc/{entry}/statm") as statm:
                total += int(statm.read().split()[1]) * page
        except (OSError, IndexError, ValueError):
            continue
    return total


child = subprocess.Popen(command, start_new_session=True)
peak = 0
peak_time = 0.0
start = time.time()
while child.poll() is None:
    rss = session_rss(child.pid)
    if rss > peak:
        peak, peak_time = rss, time.time() - start
    time.sleep(arguments.interval)

with open(arguments.out, "w") as out:
    out.write(f"peak_gb {peak / 2**30:.2f} at_s {peak_time:.0f} of_s {time.time() - start:.0f} "
              f"status {child.returncode}\n")
sys.exit(child.returncode)
