#!/bin/sh
# usage: units.sh FROZEN_TREE CANDIDATE_TREE WORK UNIT...
set -e
[ $# -ge 4 ] || { echo "unit equivalence: FAIL, no unit named"; exit 5; }
frozen=$(cd "$1" && pwd -P)
candidate=$(cd "$2" && pwd -P)
mkdir -p "$3"
work=$(cd "$3" && pwd -P)
shift 3
for tree in "$frozen" "$candidate"; do
  [ -f "$tree/design.json" ] || { echo "unit equivalence: FAIL, no design.json in $tree"; exit 5; }
done

# the frozen sources with each named unit's file taken from the candidate, so that only
# the units not named can differ between the two sides
rm -rf "$work/golden"
mkdir -p "$work/golden"
cp -R "$frozen/design.json" "$frozen/rtl" "$work/golden/"
named=""
for unit in "$@"; do
  file=$(cd "$candidate" && grep -l -E "^[[:space:]]*module[[:space:]]+$unit([^A-Za-z0-9_]|\$)" rtl/*.sv || true)
  [ $(echo "$file" | wc -w) -eq 1 ] || { echo "unit equivalence: FAIL, no single module $unit in $candidate/rtl"; exit 5; }
  [ -f "$frozen/$file" ] || { echo "unit equivalence: FAIL, $file is not in the frozen sources"; exit 5; }
  cp "$candidate/$file" "$work/golden/$file"
  named="$named $file"
done
echo "unit equivalence: kept out of the proof:$named"

changed=""
for file in $(cd "$candidate" && ls rtl/*.sv); do
  if ! cmp -s "$candidate/$file" "$frozen/$file"; then
    case " $named " in
      *" $file "*) ;;
      *) changed="$changed $file" ;;
    esac
  fi
done
echo "unit equivalence: changed since the freeze and not named:${changed:- none}"

status=0
"$(dirname "$0")/rtl.sh" "$work/golden" "$candidate" "$work/eq" || status=$?
echo "unit equivalence: exit $status"
exit $status
