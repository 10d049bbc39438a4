#!/usr/bin/env bash
# Scan shift simulation of the placed netlist (Icarus)
set -euo pipefail

BUILD=${BUILD:-build}
netlist=$(realpath -m "${1:-$BUILD/flow/results/asap7/karoo_fde/base/3_place.odb.v}")
chains=$(realpath -m "${2:-$BUILD/flow/reports/asap7/karoo_fde/base/scan_chains.rpt}")
work=$(realpath -m "${SCAN_SHIFT_WORK:-$BUILD/scan_shift}")
cd "$(dirname "$0")/../.."
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$work"

# Cell models for each threshold voltage, from the kit's RVT views. The
# flops get 50 ps from clock to output: with every delay zero, a flop behind
# a clock gate would see its neighbour's new value in the same shift. The
# gates that only feed timing checks go, which halves the run time.
cells=()
for vt in R L SL; do
  model=$work/cells_$vt.v
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
      -e 's/buf (Q, int_fwire_IQ);/buf #0.05 (Q, int_fwire_IQ);/' \
      -e '/Additional timing gates/,/specify/{/^\s*\(and\|or\|not\) (/d}' \
      "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v > "$model"
  cells+=("$model")
done

# chain lengths, as the stitching wrote them
lengths=()
while read -r _ n _ _ _ length _; do
  lengths+=("+length$n=$length")
done < <(grep '^chain ' "$chains")
if [ "${#lengths[@]}" -ne 9 ]; then
  echo "FAIL $chains lists ${#lengths[@]} chains, not 9"
  exit 1
fi
on_chains=$(grep '^chain ' "$chains" | awk '{sum += $6} END {print sum}')
scan_flops=$(grep -c '^ *SDFH' "$netlist")
if [ "$on_chains" -ne "$scan_flops" ]; then
  echo "FAIL the chains hold $on_chains flops, the netlist $scan_flops"
  exit 1
fi

# The kit's models draw warnings on their specify blocks, which the
# simulation does not use
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    tests/scan_shift/scan_shift_tb.sv "$netlist" "${cells[@]}" rtl/macros/*.v \
    2> "$work/iverilog.log"; then
  grep -v '^.*: sorry: ifnone' "$work/iverilog.log"
  echo "FAIL the netlist does not compile"
  exit 1
fi
vvp -n "$work/scan_shift.vvp" "${lengths[@]}" | tee "$work/scan_shift.log"
grep -q '^PASS all' "$work/scan_shift.log"
