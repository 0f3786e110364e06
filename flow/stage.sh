#!/bin/bash
# Run a flow stage when the content of its inputs changed

set -o pipefail
stamp=$1
output=$2
log=$3
shift 3

# Hash each input file up to "--", and take each NAME=VALUE setting as it is
mkdir -p "$(dirname "$stamp")" "$(dirname "$output")" "$(dirname "$log")"
while [ "$1" != "--" ]; do
    case $1 in
        *=*)
            echo "setting $1"
            ;;
        *)
            if [ ! -f "$1" ]; then
                echo "stage: missing input $1" >&2
                exit 1
            fi
            md5sum "$1"
            ;;
    esac
    shift
done >"$stamp.new"
shift

# Count the command itself as an input
echo "command $*" >>"$stamp.new"

# Skip the stage when its result stands and its inputs are the same
# Dates never count, since a checkout gives every file a new one.
if [ -f "$output" ] && cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
    exit 0
fi

# Run the stage, and record its inputs only when it succeeds
echo "stage: $output"
rm -f "$stamp" "$output"
if "$@" 2>&1 | tee "$log"; then
    if [ ! -f "$output" ]; then
        echo "stage: $output was not written" >&2
        exit 1
    fi
    mv "$stamp.new" "$stamp"
    echo "stage: $output done in $SECONDS s"
else
    rm -f "$stamp.new"
    exit 1
fi
