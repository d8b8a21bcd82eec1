#!/usr/bin/env python3
# Output stream comparison

import argparse
import re
import sys

WORD = re.compile(r"^[0-9a-f]{8}$")
TAG_TRAILER = 0b11
DROPPED = 1 << 27


# Read one word a line, refusing anything else
def read_stream(path):
    words = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare: FAIL cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not WORD.match(line):
            sys.exit(f"compare: FAIL {path} line {number} is no known 32-bit word: {line!r}")
        words.append(line)
    return words


# Count the trailers and those with DROPPED set
def count_trailers(words):
    trailers = [int(word, 16) for word in words if int(word, 16) >> 30 == TAG_TRAILER]
    return len(trailers), sum(1 for word in trailers if word & DROPPED)


parser = argparse.ArgumentParser(description="Compare two output streams word for word")
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("--require-dropped", action="store_true",
                    help="fail unless each stream has a trailer with DROPPED (bit 27) set")
args = parser.parse_args()

streams = []
for path in (args.reference, args.candidate):
    words = read_stream(path)
    trailers, dropped = count_trailers(words)
    print(f"compare: {path}: {len(words)} words, {trailers} trailers, {dropped} with DROPPED")
    streams.append((words, dropped))
(reference, reference_dropped), (candidate, candidate_dropped) = streams
if not reference or not candidate:
    sys.exit("compare: FAIL an output stream is empty")
if args.require_dropped and (reference_dropped == 0 or candidate_dropped == 0):
    sys.exit("compare: FAIL a stream has no trailer with DROPPED, so the run does not exercise the flag")

# Compare word by word
differences = [n for n, (a, b) in enumerate(zip(reference, candidate)) if a != b]
for n in differences[:10]:
    print(f"compare: word {n + 1} is {candidate[n]} in {args.candidate} and {reference[n]} in {args.reference}")
if len(reference) != len(candidate):
    shorter = min(len(reference), len(candidate))
    print(f"compare: the streams differ in length ({len(reference)} and {len(candidate)} words) from word {shorter + 1}")
if differences or len(reference) != len(candidate):
    sys.exit(f"compare: FAIL {len(differences)} words differ"
             + (", and the lengths differ" if len(reference) != len(candidate) else ""))
print(f"compare: {len(reference)} words identical, {reference_dropped} trailers with DROPPED")
