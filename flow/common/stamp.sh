#!/bin/sh
# Stage stamp, rewritten only when the hash of the stage's inputs changes
set -e

stamp=$1
settings=$2
shift 2

hash=$( { printf '%s\n' "$settings"; for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ "$hash" != "$(cat "$stamp" 2>/dev/null)" ]; then
    echo "$hash" > "$stamp"
    echo "$stamp: inputs changed"
fi
