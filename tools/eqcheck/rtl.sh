#!/bin/sh
# usage: rtl.sh GOLDEN_TREE CANDIDATE_TREE WORK
set -e
for tree in "$1" "$2"; do
  [ -f "$tree/design.json" ] || { echo "rtl equivalence: FAIL, no design.json in $tree"; exit 5; }
done
golden=$(cd "$1" && pwd -P)
candidate=$(cd "$2" && pwd -P)
mkdir -p "$3"
threads=${CHECKS_THREADS:-4}
tools=$(cd "$(dirname "$0")" && pwd -P)

# eqcheck refuses a path through a link and inputs in its working folder
work=$(cd "$3" && pwd -P)
cd "$work"
rm -rf in synth *.yaml *.log *.out *.json *.vcd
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

# the candidate synthesized as the flow does, with its inner stages kept as hints
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$candidate/design.json")
mkdir -p synth
(cd "$candidate" && STAGES_DIR=$work/in/st gatesyn "$tools/stages.tcl" "$work/in/net.v" "$work/synth" \
  constraints/func.sdc $sources) > synth/synth.log 2>&1 || { tail -n 5 synth/synth.log; exit 5; }

# both sources as references, macros and the clock gate cell as boxes
for side in golden candidate; do
  eval tree=\$$side
  sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$tree/design.json")
  (cd "$tree" && gatesyn ref --top fgm $(printf -- '--lib %s ' $libs) --threads "$threads" \
    -o "$work/in/$side.v" --findings "$work/in/$side.findings" $sources) > "ref_$side.log" 2>&1 \
    || { tail -n 5 "ref_$side.log"; exit 5; }
done
cmp -s in/golden.v.boxes in/candidate.v.boxes || { echo "rtl equivalence: FAIL, the two sides have unlike boxes"; exit 4; }

# the netlist against each source, so that the two sources are equal through it
status=0
for side in candidate golden; do
  {
    sed "s|in/ref.v|in/$side.v|g; s|^report_json:.*|report_json: $side.json|; s|^log_file:.*|log_file: $side.log|; s|^trace_vcd:.*|trace_vcd: $side.vcd|" "$tools/fgm.yaml"
    printf 'liberty_files: [%s]\n' "$(echo $libs | sed 's/ /, /g')"
    printf 'threads: %s\n' "$threads"
  } > "$side.yaml"
  result=0
  eqcheck --config "$side.yaml" > "$side.out" 2>&1 || result=$?
  printf '%s: ' "$side"
  grep -h "Verdict" "$side.log" 2>/dev/null || tail -n 5 "$side.out"
  [ $result -eq 0 ] || status=$result
done
echo "rtl equivalence: exit $status"
exit $status
