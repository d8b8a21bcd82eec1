#!/usr/bin/env python3
# Output stream comparison

import re
import sys

WORD = re.compile(r"^[0-9a-f]{8}$")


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
    print(f"compare: {path}: {len(words)} words")
    return words


reference_path, candidate_path = sys.argv[1], sys.argv[2]
reference = read_stream(reference_path)
candidate = read_stream(candidate_path)
if not reference or not candidate:
    sys.exit("compare: FAIL an output stream is empty")

# Compare word by word
differences = [n for n, (a, b) in enumerate(zip(reference, candidate)) if a != b]
for n in differences[:10]:
    print(f"compare: word {n + 1} is {candidate[n]} in {candidate_path} and {reference[n]} in {reference_path}")
if len(reference) != len(candidate):
    shorter = min(len(reference), len(candidate))
    print(f"compare: the streams differ in length ({len(reference)} and {len(candidate)} words) from word {shorter + 1}")
if differences or len(reference) != len(candidate):
    sys.exit(f"compare: FAIL {len(differences)} words differ"
             + (", and the lengths differ" if len(reference) != len(candidate) else ""))
print(f"compare: {len(reference)} words identical")
