#!/bin/bash
# Writes runs/<run>_worst_paths.txt: the path of least slack outside the
# asynchronous (recovery and removal) group in sign-off's own setup report at
# slow and hold report at fast, func mode, lines unedited.
# usage: scripts/worst_paths.sh RUN SIGNOFF_OUT > runs/<run>_worst_paths.txt
set -euo pipefail
run=$1; out=$2
echo "Run $run sign-off timing, func mode: the worst setup path at slow and the worst hold path at fast."
echo "Excerpt of sign-off's own reports (timing/func/CORNER/setup.rpt and hold.rpt), the path of least"
echo "slack outside the asynchronous group in each, unedited lines,"
echo "written by scripts/worst_paths.sh."
for pair in "setup slow_1p08V_125C" "hold fast_1p32V_m40C"; do
  set -- $pair
  f=$out/timing/func/$2/$1.rpt
  test -s "$f" || { echo "worst_paths.sh: $f is missing or empty" >&2; exit 1; }
  echo
  echo "=== $1, $2"
  awk '/^Startpoint:/{n=0; p=1; async=0} p{b[n++]=$0} /^Path Group: asynchronous/{async=1}
       p && /slack \(/{p=0; if (!async && (!found || $1+0 < best)) {best=$1+0; found=1; w=""; for(i=0;i<n;i++) w=w b[i] "\n"}}
       END{if (!found) exit 1; printf "%s", w}' "$f" \
    || { echo "worst_paths.sh: no path with a slack line in $f" >&2; exit 1; }
done
