#!/bin/sh
set -e
[ -f "$1" ] && [ -f "$2" ] || { echo "scan shift: FAIL, no netlist $1 or chain report $2"; exit 5; }
netlist=$(realpath "$1")
report=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
tools=$(cd "$(dirname "$0")/.." && pwd -P)
project=$(dirname "$tools")

# chains traced in the netlist; a chain that breaks still goes into the simulation
traced=0
python3 "$project/scripts/scan_shift.py" "$netlist" "$report" "$work/chains.svh" > "$work/trace.log" 2>&1 || traced=$?
grep -E "^FAIL|^scan chain trace" "$work/trace.log" || tail -5 "$work/trace.log"

python3 "$tools/xcheck/cell_models.py" "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v"
{
  echo "$work/cells.v"
  ls "$project"/tb/macros/*.v
  echo "$netlist"
  echo "$project/scripts/scan_shift.sv"
  echo "+incdir+$work"
} > "$work/files.f"

status=0
poppy sim -f "$work/files.f" --top scan_shift_tb --seed 1 -nospecify --timescale 1ns/1ps --threads "${CHECKS_THREADS:-4}" \
  > "$work/sim.log" 2>&1 || status=$?
grep -E "^scan shift|ERROR|Error" "$work/sim.log" || tail -20 "$work/sim.log"
if [ $status -eq 0 ] && ! grep -q "^scan shift: PASS" "$work/sim.log"; then
  status=1
fi
[ $status -ne 0 ] || status=$traced
exit $status
