#!/bin/sh
# Four-state reset simulation of karoo_fde in Icarus, with the kit's own cell models
set -u
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/reset_x}
kit=${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7
mkdir -p "$build"

# Icarus covers too little SystemVerilog for the RTL, so Yosys elaborates it with the same front end as
# synthesis and Icarus runs the result. The elaborated muxes spread an unknown select to their output
# where the RTL's if would pick a branch, which can only add unknowns.
sources="$rtl/fde_pkg.sv $(ls "$rtl"/*.sv | grep -v '/fde_pkg.sv$' | tr '\n' ' ')"
if ! TMPDIR=/tmp yosys -q -l "$build/elaborate.log" -p "
    read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_slang $sources $rtl/macros/*.v --top karoo_fde
    hierarchy -top karoo_fde
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $build/karoo_fde_elaborated.v" > /dev/null 2>&1; then
  tail -20 "$build/elaborate.log"
  echo "RESET_X FAIL: the design does not elaborate"
  exit 1
fi

# Icarus notes "sorry" on the cell file's specify blocks, which do not change the function
if ! iverilog -g2012 -s karoo_fde_reset_x_tb -o "$build/reset_x.vvp" "$build/karoo_fde_elaborated.v" \
    "$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tests/reset_x/karoo_fde_reset_x_tb.sv \
    > "$build/compile.log" 2>&1; then
  grep -v "sorry:" "$build/compile.log"
  echo "RESET_X FAIL: the elaborated design does not compile in Icarus"
  exit 1
fi

vvp -n "$build/reset_x.vvp" > "$build/reset_x.log" 2>&1
status=$?
cat "$build/reset_x.log"
if [ $status -ne 0 ] || ! grep -q "^RESET_X PASS" "$build/reset_x.log"; then
  exit 1
fi
