#!/bin/sh
set -e
[ -f "$1" ] || { echo "xcheck: FAIL, no netlist $1"; exit 5; }
netlist=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
tools=$(cd "$(dirname "$0")" && pwd -P)
project=$(dirname "$(dirname "$tools")")

python3 "$tools/cell_models.py" "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v"
python3 "$tools/reset_registers.py" "$netlist" "$work/reset_registers.svh"
{
  echo "$work/cells.v"
  ls "$project"/tb/macros/*.v
  echo "$netlist"
  echo "$tools/xcheck_tb.sv"
  echo "+incdir+$work"
} > "$work/files.f"

status=0
poppy sim -f "$work/files.f" --top xcheck_tb --seed 1 -nospecify --timescale 1ns/1ps --threads "${CHECKS_THREADS:-4}" \
  > "$work/sim.log" 2>&1 || status=$?
grep -E "^xcheck|ERROR|Error" "$work/sim.log" || tail -20 "$work/sim.log"
if [ $status -eq 0 ] && ! grep -q "^xcheck: PASS" "$work/sim.log"; then
  status=1
fi
exit $status
