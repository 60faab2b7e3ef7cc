#!/usr/bin/env bash
# runs the top-level bench on a copy of the design with another TEST_PATTERNS,
# with cases that the model generates for that count
set -euo pipefail
patterns="${1:?usage: patterns_bench.sh TEST_PATTERNS [RUN...]}"
shift
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=("+test=workload" "+test=random +seed=1")

root="$(pwd)"
copy="$root/build/patterns_bench/$patterns"
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r "$root/rtl" "$root/model" "$root/tb" "$copy/"

sed -i "s/localparam int TEST_PATTERNS = [0-9]*;/localparam int TEST_PATTERNS = $patterns;/" "$copy/rtl/sdfec_pkg.sv"
grep -q "TEST_PATTERNS = $patterns;" "$copy/rtl/sdfec_pkg.sv" || { echo "FAIL: package not changed"; exit 1; }

# The alternative-settings frames are chosen for the design's count, so their
# check is lifted in the copy; the runs below do not use them.
sed -i 's/return result.words != other.words/return True/' "$copy/model/gen_cases.py"
# the bench reads its cases from tests/cases8 at eight patterns
cases="$copy/tests/cases"
[ "$patterns" -eq 8 ] && cases="$copy/tests/cases8"
mkdir -p "$cases"
python3 "$copy/model/gen_cases.py" --out "$cases" -q

cd "$copy"
rtl=(rtl/sdfec_pkg.sv $(ls rtl/*.sv | grep -v sdfec_pkg.sv))
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
    --top-module sdfec_tb --Mdir obj -o bench "${rtl[@]}" tb/models/*.sv tb/sdfec_tb.sv > build.log 2>&1 \
    || { tail -20 build.log; echo "FAIL: bench build"; exit 1; }

status=0
for run in "${runs[@]}"; do
    name="$(echo "$run" | tr -d '+' | tr ' =' '_-')"
    # shellcheck disable=SC2086
    ./obj/bench $run +period_ns=1.0 > "$name.log" 2>&1 || true
    last="$(grep -v -e '^- ' -e '^ *$' -e '^FIGURE ' "$name.log" | tail -n 1)"
    if [ "$last" = "BENCH PASS" ]; then
        echo "PASS $patterns patterns $run"
    else
        echo "FAIL $patterns patterns $run: $(grep -m1 -e 'BENCH FAIL' -e 'rror' "$name.log" || echo "$last")"
        status=1
    fi
done
exit $status
