#!/bin/bash
# Stage stamps by content
set -uo pipefail

action=$1
stamp=$2
name=$3

# Compare the sum of the inputs and settings with the stamp, and leave a
# new sum pending when the stage has to run
if [ "$action" = check ]; then
    rm -f "$stamp.pending"
    inputs=$4
    outputs=$5
    settings=$6
    for file in $inputs; do
        if [ ! -f "$file" ]; then
            echo "$name: FAILED, the input $file is missing"
            exit 2
        fi
    done
    sum=$( { sha256sum $inputs; printf '%s\n' "$settings"; } | sha256sum | cut -d' ' -f1 )
    current=0
    if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
        current=1
    fi
    for file in $outputs; do
        [ -f "$file" ] || current=0
    done
    if [ $current -eq 1 ]; then
        echo "$name: up to date"
        exit 0
    fi
    rm -f "$stamp"
    echo "$sum $(date +%s)" > "$stamp.pending"
    echo "$name: running"
    exit 1
fi

# Stamp the stage once it has written its outputs
outputs=$4
read -r sum start < "$stamp.pending"
for file in $outputs; do
    if [ ! -f "$file" ]; then
        echo "$name: FAILED, $file was not written"
        exit 1
    fi
done
echo "$sum" > "$stamp"
rm -f "$stamp.pending"
echo "$name: done in $(( $(date +%s) - start )) s"
