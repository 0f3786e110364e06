#!/bin/bash
# Copy the released RTL and bench and apply patches to the copy

set -euo pipefail
target=$1
shift

# Start from the released sources
rm -rf "$target"
mkdir -p "$target"
cp -r rtl tb "$target"/

# Apply each patch in order, refusing one that does not apply cleanly
for patch_file in "$@"; do
    echo "apply_patches: $patch_file"
    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$target" <"$patch_file"
done

# List what the copy was made from
{
    for patch_file in "$@"; do
        md5sum "$patch_file"
    done
} >"$target/patched.txt.partial"
mv "$target/patched.txt.partial" "$target/patched.txt"
echo "apply_patches: $# patch(es) applied in $target"
