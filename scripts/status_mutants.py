#!/usr/bin/env python3
# Hand mutants of the event-pending logic

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

SELECT = """
  // Mutant selection
  int mutant_id;

  initial begin
    if (!$value$plusargs("mutant=%d", mutant_id))
      mutant_id = 0;
  end
"""


def read_mutants(path):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"status_mutants: {path}:{number}: expected 5 fields separated by tabs, found {len(fields)}")
            name, source, site, mutated, text = fields
            if site.count("[[") != 1 or site.count("]]") != 1:
                sys.exit(f"status_mutants: {path}:{number}: the site must mark one expression with [[ and ]]")
            mutants.append({"name": name, "file": source, "site": site, "mutated": mutated, "text": text})
    if not mutants:
        sys.exit(f"status_mutants: {path} holds no mutant")
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit(f"status_mutants: {path} names a mutant twice")
    return mutants


# Write every mutant into one copy of the sources, each behind its number
# The mutants of one site nest in one conditional expression, whose last arm is the original.
def write_schemata(mutants, source_dir, copy_dir):
    shutil.rmtree(copy_dir, ignore_errors=True)
    shutil.copytree(source_dir, copy_dir)
    sites = collections.OrderedDict()
    for number, mutant in enumerate(mutants, 1):
        mutant["number"] = number
        sites.setdefault((mutant["file"], mutant["site"]), []).append(mutant)
    by_file = collections.OrderedDict()
    for (source, site), group in sites.items():
        by_file.setdefault(source, []).append((site, group))
    for source, groups in by_file.items():
        path = os.path.join(copy_dir, source)
        if not os.path.isfile(path):
            sys.exit(f"status_mutants: no file {source} in {source_dir}")
        text = open(path).read()
        for site, group in groups:
            context = site.replace("[[", "").replace("]]", "")
            if text.count(context) != 1:
                sys.exit(f"status_mutants: '{context}' occurs {text.count(context)} times in {source}, not once")
            before, rest = site.split("[[")
            original, after = rest.split("]]")
            arms = "".join(f"(mutant_id == {mutant['number']}) ? ({mutant['mutated']}) : " for mutant in group)
            text = text.replace(context, f"{before}{arms}({original}){after}")
        header = re.search(r"^module\s+\w+.*?^\);\n", text, re.S | re.M)
        if not header:
            sys.exit(f"status_mutants: no module header found in {source}")
        text = text[:header.end()] + SELECT + text[header.end():]
        open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Run hand mutants of the sources against the testbench")
    parser.add_argument("--mutants", required=True, help="tab-separated list of mutants")
    parser.add_argument("--design", required=True, help="design description of the sources")
    parser.add_argument("--src", required=True, help="root of the sources")
    parser.add_argument("--prefix", help="root of the sources as the design description names them")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--batch", required=True, help="command that runs a source list and a run list")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mutants = read_mutants(args.mutants)
    design = json.load(open(args.design))
    copy_dir = os.path.join(args.out, "src")
    print(f"status_mutants: {len(mutants)} mutants from {args.mutants} written into {copy_dir}")
    write_schemata(mutants, args.src, copy_dir)

    # Sources and runs
    prefix = args.src if args.prefix is None else args.prefix
    prefix = prefix.rstrip("/") + "/" if prefix else ""
    files = []
    for path in design["files"] + args.models + design["bench"]["files"]:
        files.append(os.path.join(copy_dir, path[len(prefix):]) if path.startswith(prefix) else path)
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"status_mutants: missing source {path}")
    period = design["clocks"][0]["period_ns"]
    plusargs = design["bench"]["plusargs"]
    rows = []
    for number in [0] + [mutant["number"] for mutant in mutants]:
        for run in plusargs:
            rows.append((number, run))
    with open(os.path.join(args.out, "sources.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    with open(os.path.join(args.out, "runs.txt"), "w") as handle:
        for number, run in rows:
            handle.write(f"+mutant={number} {run} +period_ns={period}\n")

    # Run the batch
    batch_dir = os.path.join(args.out, "batch")
    command = f"{args.batch} {args.out}/sources.f {args.out}/runs.txt {batch_dir} {args.jobs}"
    print(f"status_mutants: {len(rows)} runs, {len(plusargs)} for the sources as they are and for each mutant")
    sys.stdout.flush()
    subprocess.run(command, shell=True, check=False)
    verdicts = {}
    verdict_file = os.path.join(batch_dir, "verdicts.tsv")
    if os.path.isfile(verdict_file):
        for line in open(verdict_file):
            row, verdict, status, asserts, last = line.rstrip("\n").split("\t", 4)
            verdicts[int(row)] = (verdict, int(asserts) if asserts.isdigit() else 0, last)
    missing = [row for row in range(len(rows)) if row not in verdicts]
    if missing:
        print(f"status_mutants: FAIL, the batch gave no verdict for {len(missing)} runs, first row {missing[0]}")
        return 1

    # The sources as they are must pass every run
    failed = 0
    baseline = [row for row, (number, _) in enumerate(rows) if number == 0]
    for row in baseline:
        if verdicts[row][0] != "pass":
            failed += 1
            print(f"status_mutants: the sources FAIL {rows[row][1]}: {verdicts[row][2]}")
    if failed:
        print(f"status_mutants: FAIL, {failed} runs fail without a mutant, so no mutant can be judged")
        return 1

    # A mutant is caught when any run fails; the bench's own verdict and the assertion are told apart
    report = []
    survivors = []
    for mutant in mutants:
        own = [rows[row][1] for row, (number, _) in enumerate(rows)
               if number == mutant["number"] and not verdicts[row][2].startswith("BENCH PASS")]
        asserted = [rows[row][1] for row, (number, _) in enumerate(rows)
                    if number == mutant["number"] and verdicts[row][1] > 0]
        caught = [rows[row][1] for row, (number, _) in enumerate(rows)
                  if number == mutant["number"] and verdicts[row][0] != "pass"]
        if caught:
            verdict = "caught"
        else:
            verdict = "SURVIVED"
            survivors.append(mutant["name"])
        report.append((mutant["number"], mutant["name"], verdict, len(caught), len(own), len(asserted),
                       mutant["text"]))
        print(f"mutant {mutant['number']:2d} {mutant['name']:28s} {verdict:8s} runs failed {len(caught):2d}, "
              f"by the bench {len(own):2d}, by the assertion {len(asserted):2d}  {mutant['text']}")
    with open(os.path.join(args.out, "report.tsv"), "w") as handle:
        handle.write("number\tname\tverdict\truns_failed\tbench_failed\tassertion_failed\tmutation\n")
        for line in report:
            handle.write("\t".join(str(field) for field in line) + "\n")
    caught_count = len(mutants) - len(survivors)
    by_bench = sum(1 for line in report if line[4] > 0)
    print(f"status_mutants: {caught_count} of {len(mutants)} mutants caught, {by_bench} of them by the bench's own "
          f"checks, in {len(rows)} runs")
    if survivors:
        print(f"status_mutants: FAIL, surviving: {' '.join(survivors)}")
        return 1
    print("status_mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
