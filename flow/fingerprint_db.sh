#!/bin/bash
# Fingerprint of a routed database from the content of its DEF and netlist, which hold no date or path, compared
# with a recorded one; fails on a missing file, a missing record or a difference
#
# usage: fingerprint_db.sh RECORD DEF NETLIST

set -euo pipefail
record=$1
def=$2
netlist=$3

for file in "$def" "$netlist"; do
    if [ ! -s "$file" ]; then
        echo "fingerprint: ERROR: missing $file"
        exit 1
    fi
done
found=$(cat "$def" "$netlist" | md5sum | cut -d' ' -f1)
echo "fingerprint: $def and $netlist give $found"
recorded=$(grep -v '^#' "$record" | awk 'NF {print $1; exit}')
if [ -z "$recorded" ]; then
    echo "fingerprint: ERROR: no fingerprint in $record"
    exit 1
fi
if [ "$found" != "$recorded" ]; then
    echo "fingerprint: ERROR: differs from $recorded in $record"
    exit 1
fi
echo "fingerprint: equal to $record"
