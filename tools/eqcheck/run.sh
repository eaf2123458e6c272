#!/bin/sh
set -e
[ -f "$1" ] || { echo "equivalence: FAIL, no netlist $1"; exit 5; }
netlist=$(realpath "$1")
mkdir -p "$2"
tools=$(cd "$(dirname "$0")" && pwd -P)
project=$(dirname "$(dirname "$tools")")
# the sources and the synthesized netlist that the layout was built from: the project's, or those of an ECO
sources_tree=$(realpath "${CHECKS_SOURCES:-$project}")
synthesized=$(realpath "${CHECKS_SYNTH:-$project/build/flow/1_synth.v}")
threads=${CHECKS_THREADS:-4}

# eqcheck refuses a path through a link and inputs in its working folder
work=$(cd "$2" && pwd -P)
cd "$work"
rm -rf in job.yaml eq.log report.json difference.vcd
mkdir in

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs="$libs $nldm/asap7sc7p5t_$name"
  done
done
for macro in fakeram7_256x34 fakeram_256x128 fakeregfile_128x64; do
  libs="$libs $nldm/$macro.lib"
done
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
  "$sources_tree/design.json" "$sources_tree")

# hints: the inner stages of the flow's synthesis, run again on the same sources
rm -rf synth
mkdir synth
STAGES_DIR=$work/in/st gatesyn "$tools/stages.tcl" "$work/synth/synth.v" "$work/synth" "$sources_tree/constraints/func.sdc" \
  $sources > synth/synth.log 2>&1 || { tail -5 synth/synth.log; exit 5; }
# a netlist of older sources would run to the end of the budget with no answer
if ! cmp -s synth/synth.v "$synthesized"; then
  echo "equivalence: FAIL, the sources no longer give the flow's synthesized netlist, so its layout is out of date"
  exit 4
fi

# reference without the scan outputs, which the source ties low
gatesyn ref --top fgm $(printf -- '--lib %s ' $libs) --remove-port scan_out --threads "$threads" \
  -o in/ref.v --findings in/ref.findings $sources > ref.log 2>&1 || { tail -5 ref.log; exit 5; }
python3 "$tools/candidate.py" "$netlist" in/net.v scan_out

{
  cat "$tools/fgm.yaml"
  printf 'liberty_files: [%s]\n' "$(echo $libs | sed 's/ /, /g')"
  printf 'threads: %s\n' "$threads"
} > job.yaml

status=0
eqcheck --config job.yaml > eq.out 2>&1 || status=$?
grep -h "Verdict" eq.log || tail -5 eq.out
if [ $status -eq 0 ]; then
  echo "equivalence: pass"
else
  echo "equivalence: FAIL, exit $status"
fi
exit $status
