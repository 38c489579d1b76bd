#!/usr/bin/env bash
# Content stamp of a build stage
# Usage: stamp.sh STAMP FILE... [-- SETTING...]
set -euo pipefail

stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
done
[ $# -gt 0 ] && shift

# Refuse a missing input rather than hash its name
for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file for $stamp" >&2
        exit 1
    fi
done

# Hash contents and settings
hash=$( { [ ${#files[@]} -eq 0 ] || sha256sum "${files[@]}"; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the hash changes, so that make reruns a stage for a change of
# content and not of dates
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
fi
