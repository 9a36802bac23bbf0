#!/bin/bash
# Content stamp
# Usage: content_stamp.sh STAMP FILE... rewrites STAMP only when the hash of
# the files, in the order given, differs from the one it holds, so that make
# follows content, not dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$stamp.new.$$
sha256sum "$@" > "$new"
if cmp -s "$new" "$stamp"; then
  rm "$new"
else
  echo "stamp: $(basename "$stamp" .sha) inputs changed"
  mv "$new" "$stamp"
fi
