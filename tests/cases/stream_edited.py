#!/usr/bin/env python3
# Truncated and edited copies of an output stream

import sys

stream, folder = sys.argv[1], sys.argv[2]
words = open(stream).read().splitlines()

# Drop the last ten words
with open(f"{folder}/truncated.stream", "w") as handle:
    handle.writelines(word + "\n" for word in words[:-10])
print(f"case: {folder}/truncated.stream lacks the last 10 of {len(words)} words")

# Flip the lowest bit of the middle word
middle = len(words) // 2
words[middle] = f"{int(words[middle], 16) ^ 1:08x}"
with open(f"{folder}/edited.stream", "w") as handle:
    handle.writelines(word + "\n" for word in words)
print(f"case: {folder}/edited.stream has word {middle + 1} changed")
