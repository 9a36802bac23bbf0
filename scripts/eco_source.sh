#!/bin/bash
# ECO source copy
# Copies the frozen RTL, testbench and design.json into build/eco/src,
# applies the patches in eco/ in name order, and writes build/eco/design.json
# with its file paths pointing into the copy. The copy is made again only
# when the hash of its inputs changes.
set -euo pipefail

out=build/eco
src=$out/src
inputs=$(ls rtl/*.sv tb/*.sv tb/macros/* design.json eco/*.patch scripts/eco_source.sh)

mkdir -p $out
hash=$(sha256sum $inputs | sha256sum | cut -d' ' -f1)
if [ -f $out/source.sha ] && [ "$(cat $out/source.sha)" = "$hash" ] && [ -f $out/design.json ]; then
  echo "eco-source: copy is up to date"
  exit 0
fi

# copy and patch
rm -rf $src $out/source.sha
mkdir -p $src
cp -r rtl tb design.json $src/
for patch in eco/*.patch; do
  echo "eco-source: applying $patch"
  patch --quiet --no-backup-if-mismatch -d $src -p1 < $patch
done

# point the design at the copy
python3 - $src $out/design.json <<'PYTHON'
import json, sys
src, target = sys.argv[1], sys.argv[2]
design = json.load(open(f"{src}/design.json"))
design["files"] = [f"{src}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{src}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{src}/{design['model']}"
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

echo $hash > $out/source.sha
echo "eco-source: wrote $src and $out/design.json"
