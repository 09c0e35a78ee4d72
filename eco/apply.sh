#!/bin/bash
# Patched copy of the sources

set -euo pipefail
out=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# copy the frozen sources and apply each patch in turn
cp -r rtl "$work"/
for patch_file in "$@"; do
    echo "eco: applying $patch_file"
    patch -p1 -F0 --no-backup-if-mismatch -s -d "$work" < "$patch_file"
done

# point the file lists at the copy
for list in "$work"/rtl/*.f; do
    sed -i -E "s#^rtl/#$out/rtl/#" "$list"
done

# Replace only the files whose content changed, so that dates of the
# unchanged ones stay as they were.
mkdir -p "$out"
changed=0
while read -r file; do
    if ! cmp -s "$work/$file" "$out/$file"; then
        mkdir -p "$(dirname "$out/$file")"
        cp "$work/$file" "$out/$file"
        changed=$((changed + 1))
    fi
done < <(cd "$work" && find . -type f | sed 's#^\./##' | sort)
while read -r file; do
    [ -f "$work/$file" ] || { rm "$out/$file"; changed=$((changed + 1)); }
done < <(cd "$out" && find . -type f | sed 's#^\./##' | sort)
echo "eco: $out holds the patched sources, $changed files updated"
