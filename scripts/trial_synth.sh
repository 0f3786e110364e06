#!/bin/bash
# Trial synthesis of a candidate change
# Usage: scripts/trial_synth.sh LEVEL SOURCES OUT [SETTINGS]
# SOURCES is a copy of the patched sources with the candidate applied, read with the file list of release 2.1's
# level of the same kind; SETTINGS is a Tcl file that the synthesis sources after the level's own settings.

set -euo pipefail
level=$1
sources=$2
out=$3
settings=${4:-}
case $level in
    hemera_slice_3) reference=hemera_slice_2_1 ;;
    hemera_3) reference=hemera_2_1 ;;
    *) echo "trial_synth: unknown level $level" >&2; exit 1 ;;
esac
files=$(python3 flow/rtl_files.py $reference | tr ' ' '\n' | sed "s|^build/release_2_1/src/|$sources/|")
for file in $files; do
    [ -f "$file" ] || { echo "trial_synth: missing $file" >&2; exit 1; }
done
mkdir -p "$out"
env LEVEL=$level STAGE_DIR="$out" RTL_FILES="$(echo $files)" ${settings:+SYNTH_TRIAL=$settings} \
    yosys -q -l "$out/synth.log" -c flow/synth.tcl
grep '^synth:' "$out/synth.log" || true
cat "$out/area.tcl"
