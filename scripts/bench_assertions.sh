#!/bin/sh
# The RTL's own assertions (merge-unit latency and slot rules) over every bench run. The sign-off
# bench builds without them, so this build adds --assert. An optional first argument names a copy
# of the repository to check instead of this one.
set -eu

root=${1:-.}
build=$(pwd)/build/assertions/$(basename "$(cd "$root" && pwd)")
mkdir -p "$build"
cd "$root"

files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing --assert -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT --Mdir "$build/obj" --top-module octans_encap_tb -o bench \
  tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v tb/macros/ICGx1_ASAP7_75t_R.v $files \
  > "$build/build.log" 2>&1

period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$build/runs.txt"

failed=0
while read -r run; do
  log="$build/$(echo "$run" | tr ' +=' '_..').log"
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/bench" $run +period_ns="$period" > "$log" 2>&1 || true
  if grep -qi "assertion failed\|%Error" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "FAIL $run: $(grep -i -m1 'assert\|%Error\|BENCH FAIL' "$log" || echo 'no BENCH PASS')"
    failed=1
  else
    echo "pass $run"
  fi
done < "$build/runs.txt"

[ "$failed" -eq 0 ] && echo "bench assertions: PASS" || { echo "bench assertions: FAIL"; exit 1; }
