#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh -- content hash of a stage's inputs
# ----------------------------------------------------------------------------
# Usage: stamp.sh STAMP FILE...
# The stamp is rewritten only when the hash changes, so make reruns a stage
# only when the content of one of its inputs has changed.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: input $file is missing" >&2
        exit 1
    fi
done
sum=$(for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
fi
