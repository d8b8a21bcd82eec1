#!/usr/bin/env python3
# Copies of an output stream with DROPPED cleared

import sys

DROPPED = 1 << 27

stream, folder = sys.argv[1], sys.argv[2]
words = open(stream).read().splitlines()
flagged = [n for n, word in enumerate(words) if int(word, 16) >> 30 == 0b11 and int(word, 16) & DROPPED]
if not flagged:
    sys.exit(f"case: FAIL {stream} has no trailer with DROPPED to clear")

# Clear the flag in the middle one of the flagged trailers
one = list(words)
middle = flagged[len(flagged) // 2]
one[middle] = f"{int(one[middle], 16) & ~DROPPED:08x}"
with open(f"{folder}/dropped_one_cleared.stream", "w") as handle:
    handle.writelines(word + "\n" for word in one)
print(f"case: {folder}/dropped_one_cleared.stream has DROPPED cleared in word {middle + 1}")

# Clear it in every trailer
cleared = set(flagged)
every = [f"{int(word, 16) & ~DROPPED:08x}" if n in cleared else word for n, word in enumerate(words)]
with open(f"{folder}/dropped_all_cleared.stream", "w") as handle:
    handle.writelines(word + "\n" for word in every)
print(f"case: {folder}/dropped_all_cleared.stream has DROPPED cleared in all {len(flagged)} flagged trailers")
