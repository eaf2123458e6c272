#!/bin/sh
# content sums of a stage's inputs; the stamp file changes only when they do
out=$1
shift
sums=$(md5sum "$@") || exit 1
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$sums" ]; then
  printf '%s\n' "$sums" > "$out"
fi
