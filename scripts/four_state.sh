#!/bin/sh
# Four-state simulation of octans_encap in Icarus Verilog: no control output may be unknown after reset.
# Run from the repository root. Fails on a build error, a missing pass line or any unknown output.
set -eu

build=build/bench/four_state
mkdir -p "$build"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

iverilog -g2012 -gsupported-assertions -o "$build/four_state.vvp" -s octans_encap_four_state_tb \
  tb/octans_encap_four_state_tb.sv $files tb/macros/*.v

vvp -n "$build/four_state.vvp" | tee "$build/four_state.log"

grep -q '^FOUR-STATE PASS$' "$build/four_state.log"
