#!/usr/bin/env bash
# Writes the sources of the eight-pattern derivative (release 3.0) from the
# sources of tile register revision 1 (the RTL and benches that eco1-sources
# writes):
#   - TEST_PATTERNS = 8 in the package, so that the Chase front end flips the
#     three least reliable symbols;
#   - the tile and the top become the cells sdfec8_tile and sdfec8, in the
#     RTL and in every bench that instantiates them; instance names stay;
#   - the ID registers read 0x5DF8.... where the released block reads
#     0x5DFC.... (tile 0x5DF80101, top 0x5DF80000), so that software tells
#     the derivative from a register read;
#   - then every RTL change of the derivative alone, the patches in
#     derivative/ in name order.
# usage: sdfec8_sources.sh REVISION1_SOURCES OUT
set -euo pipefail
from="${1:?usage: sdfec8_sources.sh REVISION1_SOURCES OUT}"
out="${2:?usage: sdfec8_sources.sh REVISION1_SOURCES OUT}"
root="$(cd "$(dirname "$0")/.." && pwd)"

# written beside the target and moved in whole, so that a run reading the
# old sources never sees a half-written tree
final="$out"
out="$final.part.$$"
rm -rf "$out"
mkdir -p "$out"
cp -r "$from/rtl" "$from/tb" "$out/"

package="$out/rtl/sdfec_pkg.sv"
sed -i 's/localparam int TEST_PATTERNS = [0-9]*;/localparam int TEST_PATTERNS = 8;/' "$package"
grep -q 'localparam int TEST_PATTERNS = 8;' "$package" || { echo "sdfec8_sources: TEST_PATTERNS not set" >&2; exit 1; }

files=$(find "$out/rtl" "$out/tb" -type f \( -name '*.sv' -o -name '*.vlt' \))
# cell names: whole words only, so that sdfec_pkg, sdfec_tb and the rest stay
sed -i -E 's/\bsdfec_tile\b/sdfec8_tile/g; s/\bsdfec\b([^_.]|$)/sdfec8\1/g' $files
sed -i 's/5DFC/5DF8/g; s/5dfc/5df8/g' $files
grep -q '^module sdfec8_tile' "$out/rtl/sdfec_tile.sv" || { echo "sdfec8_sources: tile not renamed" >&2; exit 1; }
grep -q '^module sdfec8 ' "$out/rtl/sdfec.sv" || { echo "sdfec8_sources: top not renamed" >&2; exit 1; }
if grep -lE '\bsdfec_tile\b|5DFC' $(find "$out/rtl" -name '*.sv'); then
  echo "sdfec8_sources: a released name or ID is left in the files above" >&2
  exit 1
fi

for patch in $(ls "$root"/derivative/*.patch 2>/dev/null | sort); do
  patch -p1 -s -d "$out" <"$patch" || { echo "sdfec8_sources: $patch does not apply" >&2; exit 1; }
done
touch "$out/.derived"
rm -rf "$final.old.$$"
if [ -d "$final" ]; then mv "$final" "$final.old.$$"; fi
mv "$out" "$final"
rm -rf "$final.old.$$"
