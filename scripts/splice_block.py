#!/usr/bin/env python3
# Generated block splicer
import sys

config_path, marker, block_path = sys.argv[1:4]
check = "--check" in sys.argv[4:]
begin = f"# {marker}: begin"
end = f"# {marker}: end"

# find the block between its markers
with open(config_path) as handle:
    lines = handle.read().split("\n")
try:
    first = lines.index(begin)
    last = lines.index(end)
except ValueError:
    sys.exit(f"{config_path}: no '{begin}' and '{end}' markers")
with open(block_path) as handle:
    block = handle.read().rstrip("\n").split("\n")

# compare or replace it
if check:
    if lines[first + 1:last] != block:
        sys.exit(f"{config_path}: the {marker} differ from {block_path}; run the make target that writes it")
    print(f"{config_path}: the {marker} match {block_path}")
else:
    lines[first + 1:last] = block
    with open(config_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{config_path}: wrote the {marker} from {block_path}")
