#!/usr/bin/env python3
# =============================================================================
# bad_cluster_chains.py
# Cluster chain definitions one flop short
# =============================================================================

import sys

# The last flop of chain 1 is dropped. Later lines move up one position and
# change parity, so the file stays consistent and only its length is wrong.
if len(sys.argv) != 3:
    sys.exit("usage: bad_cluster_chains.py CHAINS OUT")

lines = open(sys.argv[1]).readlines()
rows = [index for index, line in enumerate(lines)
        if not line.startswith("#") and line.split()[:1] == ["1"]]
dropped = [index for index in rows if lines[index].split()[2] == "flop"][-1]

out = []
for index, line in enumerate(lines):
    if index == dropped:
        continue
    if index in rows and index > dropped:
        fields = line.split()
        fields[1] = str(int(fields[1]) - 1)
        fields[9] = str(1 - int(fields[9]))
        line = " ".join(fields) + "\n"
    out.append(line)
open(sys.argv[2], "w").writelines(out)
print(f"bad_cluster_chains: chain 1 lacks {lines[dropped].split()[3]} in {sys.argv[2]}")
