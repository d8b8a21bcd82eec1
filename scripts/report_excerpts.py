#!/usr/bin/env python3
"""Sign-off report excerpts for the run records."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def fail(text):
    print(f"report excerpts: FAIL {text}")
    sys.exit(1)


# Split a timing report into its paths
def read_paths(report):
    if not report.is_file():
        fail(f"no report {report}")
    paths = []
    current = []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:") and current:
            paths.append(current)
            current = []
        current.append(line)
    if current:
        paths.append(current)
    parsed = []
    for lines in paths:
        text = "\n".join(lines)
        group = re.search(r"^Path Group: (\S+)", text, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
        endpoint = re.search(r"^Endpoint: (\S+)", text, re.M)
        if not (group and slack and endpoint):
            continue
        parsed.append((group.group(1), float(slack.group(1)), endpoint.group(1), lines))
    if not parsed:
        fail(f"no path with a group and a slack in {report}")
    return parsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="the sign-off output folder of the design")
    parser.add_argument("run", help="run name for the title lines, such as 'run 029'")
    parser.add_argument("output_dir")
    parser.add_argument("--log", help="output of make signoff, for the verdict lines")
    args = parser.parse_args()
    timing = Path(args.signoff_dir) / "timing"
    output = Path(args.output_dir)

    # Worst slack of each path group
    rows = []
    worst = None
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                best = {}
                for group, slack, endpoint, lines in read_paths(timing / mode / corner / f"{check}.rpt"):
                    if group not in best or slack < best[group][0]:
                        best[group] = (slack, endpoint, lines)
                for group in sorted(best):
                    slack, endpoint, lines = best[group]
                    rows.append(f"{mode:6s} {corner:14s} {check:6s} {group:16s} {slack:9.4f}  {endpoint}")
                    if (mode, corner, check, group) == ("func", "ss_100C_1v60", "setup", "clk_core"):
                        worst = lines
    if worst is None:
        fail("no clk_core setup path at func ss_100C_1v60")
    title = (f"Sign-off {args.run}, timing/MODE/CORNER/setup.rpt and hold.rpt: worst reported slack of each path "
             "group (ns); written from the reports by scripts/report_excerpts.py")
    header = f"{'mode':6s} {'corner':14s} {'check':6s} {'group':16s} {'slack':>9s}  endpoint"
    (output / "signoff_excerpt_slack.txt").write_text("\n".join([title, "", header] + rows) + "\n")
    print(f"report excerpts: {len(rows)} group slacks")

    # Worst clk_core setup path at ss
    title = (f"Sign-off {args.run}, timing/func/ss_100C_1v60/setup.rpt, worst clk_core path (lines cut at 120 "
             "characters); written by scripts/report_excerpts.py")
    body = [line[:120].rstrip() for line in worst]
    (output / "signoff_excerpt_setup.txt").write_text("\n".join([title, ""] + body) + "\n")
    print(f"report excerpts: worst clk_core setup path, {len(body)} lines")

    # Verdict lines of the sign-off command and the own scripts
    if args.log:
        keep = re.compile(r"^(PASS|FAIL|N/A|ERROR)\s|^\s+note:|^SIGNOFF |^own-checks: \d|^clock-slew: \d|^signoff: ")
        try:
            lines = [line.rstrip() for line in open(args.log) if keep.match(line)]
            # The lock check names the locked copy's path outside the repository: it is shown in brackets.
            lines = [re.sub(r"\S*/lock\b", "[the locked copy]", line) for line in lines]
        except OSError as error:
            fail(f"cannot read {args.log}: {error}")
        if not any(line.startswith("SIGNOFF ") for line in lines):
            fail(f"no verdict line in {args.log}")
        title = f"Sign-off {args.run}, verdict lines of the make signoff output; written by scripts/report_excerpts.py"
        (output / "signoff_excerpt_verdict.txt").write_text("\n".join([title, ""] + lines) + "\n")
        print(f"report excerpts: {len(lines)} verdict lines")


if __name__ == "__main__":
    main()
