#!/usr/bin/env bash
# Writes the sources of the low-power derivative (release 3.2) from those of
# tile register revision 2 (the RTL and benches that eco2-sources writes):
#   - the tile and the top become the cells sdfec8lp_tile and sdfec8lp, in
#     the RTL and in every bench that instantiates them; instance names and
#     ID values stay;
#   - the bench is then checked to differ from revision 2's in those two
#     names alone;
#   - then every RTL change of the low-power implementation, the patches in
#     lowpower/ in name order, which may touch rtl/ alone.
# usage: sdfec8lp_sources.sh REVISION2_SOURCES OUT
set -euo pipefail
from="${1:?usage: sdfec8lp_sources.sh REVISION2_SOURCES OUT}"
out="${2:?usage: sdfec8lp_sources.sh REVISION2_SOURCES OUT}"
root="$(cd "$(dirname "$0")/.." && pwd)"

final="$out"
out="$final.part.$$"
rm -rf "$out"
mkdir -p "$out"
cp -r "$from/rtl" "$from/tb" "$out/"
find "$out" -name '*.orig' -delete

files=$(find "$out/rtl" "$out/tb" -type f \( -name '*.sv' -o -name '*.vlt' \))
sed -i -E 's/\bsdfec8_tile\b/sdfec8lp_tile/g; s/\bsdfec8\b([^_.]|$)/sdfec8lp\1/g' $files
grep -q '^module sdfec8lp_tile' "$out/rtl/sdfec_tile.sv" || { echo "sdfec8lp_sources: tile not renamed" >&2; exit 1; }
grep -q '^module sdfec8lp ' "$out/rtl/sdfec.sv" || { echo "sdfec8lp_sources: top not renamed" >&2; exit 1; }
if grep -lE '\bsdfec8(_tile)?\b' $files; then
  echo "sdfec8lp_sources: a revision 2 cell name is left in the files above" >&2
  exit 1
fi

# the bench with the two cell names read back must be revision 2's, file for file
check="$final.check.$$"
rm -rf "$check"
cp -r "$out/tb" "$check"
sed -i -E 's/\bsdfec8lp_tile\b/sdfec8_tile/g; s/\bsdfec8lp\b/sdfec8/g' $(find "$check" -type f)
if ! diff -r -x '*.orig' "$from/tb" "$check" >"$final.check.diff" 2>&1; then
  echo "sdfec8lp_sources: the bench differs from revision 2's in more than the cell names ($final.check.diff)" >&2
  rm -rf "$check" "$out"
  exit 1
fi
rm -rf "$check" "$final.check.diff"

for patch in $(ls "$root"/lowpower/*.patch 2>/dev/null | sort); do
  if grep -E '^\+\+\+ ' "$patch" | grep -qv '^+++ b/rtl/'; then
    echo "sdfec8lp_sources: $patch changes a file outside rtl/" >&2
    exit 1
  fi
  patch -p1 -s --no-backup-if-mismatch -d "$out" <"$patch" || { echo "sdfec8lp_sources: $patch does not apply" >&2; exit 1; }
done
touch "$out/.derived"
rm -rf "$final.old.$$"
if [ -d "$final" ]; then mv "$final" "$final.old.$$"; fi
mv "$out" "$final"
rm -rf "$final.old.$$"
