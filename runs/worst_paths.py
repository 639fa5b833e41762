"""Five worst setup and hold paths of each mode and corner, from a sign-off
run's timing reports, as lines for a run record."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("timing", type=pathlib.Path, help="the run's timing folder")
parser.add_argument("--count", type=int, default=5)
arguments = parser.parse_args()

path_pattern = re.compile(
    r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)",
    re.M | re.S)

reports = sorted(arguments.timing.glob("*/*/*.rpt"))
reports = [report for report in reports if report.stem in ("setup", "hold")]
if not reports:
    sys.exit(f"no setup or hold reports under {arguments.timing}")
for report in reports:
    mode, corner = report.parts[-3], report.parts[-2]
    text = report.read_text()
    paths = [(float(slack), start, end) for start, end, slack, _ in path_pattern.findall(text)]
    if text.count("Startpoint:") != len(paths):
        sys.exit(f"{report}: {text.count('Startpoint:')} paths, {len(paths)} read")
    print(f"{mode} {corner} {report.stem}")
    for slack, start, end in sorted(paths)[:arguments.count]:
        print(f"  {slack:8.3f}  {start}  ->  {end}")
