#!/bin/bash
# Stage stamps by content
#   stamp.sh check STAMP NAME "INPUT FILES" "OUTPUT FILES" "SETTINGS"
#     exits 0 if the stamp holds the sum of the inputs and settings and every
#     output exists, else 1, leaving the new sum in STAMP.pending
#   stamp.sh done STAMP NAME "OUTPUT FILES"
#     checks the outputs and turns STAMP.pending into STAMP
set -uo pipefail

action=$1
stamp=$2
name=$3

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
