#!/usr/bin/env bash
# Release 1.1 sources: a copy of release 1.0's RTL, model, testbench, cases
# and documents with ECO1's patches applied, and the cases generated again by
# the patched model.
#
#   bash eco/eco1/apply.sh [DEST]     default build/eco1/src
#
# The copy is made again only when the content of its inputs changes (stamp
# DEST.sha), so that the later stages, which are stamped by content too, are
# left alone.
set -euo pipefail
cd "$(dirname "$0")/../.."
dest=${1:-build/eco1/src}
# Of the documents, only those that a patch changes
docs=$(sed -n 's|^+++ b/\(doc/[^[:space:]]*\).*|\1|p' eco/eco1/*.patch | sort -u)
inputs=(rtl model tb tests $docs eco/eco1/apply.sh eco/eco1/*.patch)
stamp=$(find "${inputs[@]}" -type f -not -name '*.pyc' -not -path '*/__pycache__/*' -print0 \
  | sort -z | xargs -0 sha256sum | sha256sum)
if [[ -f $dest.sha && $(cat "$dest.sha") == "$stamp" && -d $dest ]]; then
  echo "eco1 sources: inputs unchanged ($dest)"
  exit 0
fi
rm -rf "$dest" "$dest.tmp" "$dest.sha"
mkdir -p "$dest.tmp"
cp -r rtl model tb tests "$dest.tmp"/
mkdir -p "$dest.tmp"/doc
cp $docs "$dest.tmp"/doc/
find "$dest.tmp" -name __pycache__ -prune -exec rm -rf {} +
for patch in eco/eco1/*.patch; do
  echo "eco1 sources: $patch"
  patch -p1 -d "$dest.tmp" --no-backup-if-mismatch --forward --silent < "$patch"
done
(cd "$dest.tmp" && python3 model/gen_cases.py > /dev/null)

# Benches run from the project's root, so they read the copy's cases
sed -i "s|CASE_ROOT = \"tests/cases\"|CASE_ROOT = \"$dest/tests/cases\"|" "$dest.tmp"/tb/*_pkg.sv
mv "$dest.tmp" "$dest"
echo "$stamp" > "$dest.sha"
echo "eco1 sources: $dest"
