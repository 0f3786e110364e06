#!/bin/bash
# Fingerprint of a final database from the content of its DEF and netlist

set -euo pipefail
folder=$1
record=$2

# Hash the DEF and the netlist, which hold no date or path
for file in "$folder/final.def" "$folder/final.v"; do
    if [ ! -s "$file" ]; then
        echo "fingerprint: ERROR: missing $file"
        exit 1
    fi
done
found=$(cat "$folder/final.def" "$folder/final.v" | md5sum | cut -d' ' -f1)
echo "fingerprint: $folder/final.def and final.v give $found"

# Compare with the recorded release database
recorded=$(grep -v '^#' "$record" | awk 'NF {print $1; exit}')
if [ -z "$recorded" ]; then
    echo "fingerprint: ERROR: no fingerprint in $record"
    exit 1
fi
if [ "$found" = "$recorded" ]; then
    echo "fingerprint: equal to the release 1.0 database in $record"
else
    echo "fingerprint: DIFFERS from the release 1.0 database in $record ($recorded)"
fi
