#!/usr/bin/env bash
# Release 1.5 sources: ECO1's copy with the reset handshake patches applied
#
#   bash eco/eco2/apply.sh [DEST]     default build/eco2/src
#
# ECO1's copy is made first. This copy is made again only when the content of
# its inputs changes (stamp DEST.sha).
set -euo pipefail
cd "$(dirname "$0")/../.."
dest=${1:-build/eco2/src}
base=build/eco1/src
bash eco/eco1/apply.sh "$base"

stamp=$({ cat "$base.sha"; cat eco/eco2/apply.sh eco/eco2/*.patch; } | sha256sum)
if [[ -f $dest.sha && $(cat "$dest.sha") == "$stamp" && -d $dest ]]; then
  echo "eco2 sources: inputs unchanged ($dest)"
  exit 0
fi
rm -rf "$dest.tmp" "$dest.sha"
mkdir -p "$(dirname "$dest")"
cp -r "$base" "$dest.tmp"
for patch in eco/eco2/*.patch; do
  echo "eco2 sources: $patch"
  patch -p1 -d "$dest.tmp" --no-backup-if-mismatch --forward --silent < "$patch"
done

# Cases come from the model, so they are made again only if it changed
if ! diff -rq "$base/model" "$dest.tmp/model" > /dev/null; then
  (cd "$dest.tmp" && python3 model/gen_cases.py > /dev/null)
fi

# Benches run from the project's root, so they read the copy's cases
sed -i "s|CASE_ROOT = \"$base/tests/cases\"|CASE_ROOT = \"$dest/tests/cases\"|" "$dest.tmp"/tb/*_pkg.sv

# A file that comes out the same keeps its old date, since the flow's
# synthesis runs again on a newer RTL file
if [[ -d $dest ]]; then
  (cd "$dest.tmp" && find . -type f -print0) | while IFS= read -r -d '' file; do
    if cmp -s "$dest.tmp/$file" "$dest/$file"; then
      touch -r "$dest/$file" "$dest.tmp/$file"
    fi
  done
fi
rm -rf "$dest"
mv "$dest.tmp" "$dest"
echo "$stamp" > "$dest.sha"
echo "eco2 sources: $dest"
