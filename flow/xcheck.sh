#!/bin/bash
# usage: flow/xcheck.sh RTL_DIR OUT_DIR
set -euo pipefail

rtl_dir=$1
out_dir=$2
mkdir -p "$out_dir"

# Icarus 13 rejects the whole-array assignments of smu_line.sv, so the RTL is
# elaborated by the synthesis front end and simulated as a flat netlist. The
# netlist keeps every register without an initial value, so flops start at X.
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open("designs/smu_top.json"))["files"]))' "$rtl_dir")

yosys -q -l "$out_dir/yosys.log" -p "
  read_verilog -sv -lib tb/fakeram_256x128.sv tb/ICGx1_ASAP7_75t_L.sv
  read_slang --ignore-assertions --top smu_top $sources
  hierarchy -top smu_top
  proc
  flatten
  memory_map -rom-only
  opt_clean
  write_verilog -noattr $out_dir/smu_top_flat.v
"

# an initial block here would hide a register without reset
if grep -q "initial" "$out_dir/smu_top_flat.v"; then
  echo "XCHECK FAIL initial values in $out_dir/smu_top_flat.v"
  exit 1
fi

iverilog -g2012 -o "$out_dir/smu_xcheck_tb.vvp" -s smu_xcheck_tb \
  "$out_dir/smu_top_flat.v" tb/fakeram_256x128.sv tb/ICGx1_ASAP7_75t_L.sv tb/smu_xcheck_tb.sv

vvp -n "$out_dir/smu_xcheck_tb.vvp" | tee "$out_dir/xcheck.log"

grep -q "^XCHECK PASS" "$out_dir/xcheck.log"
