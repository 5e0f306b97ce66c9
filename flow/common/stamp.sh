#!/bin/sh
# Content stamp
set -eu
stamp=$1
shift

# Hash the inputs; one that is no file, such as a list of settings, counts as text
hash=$(for input in "$@"; do
    if [ -f "$input" ]; then
        sha256sum "$input" | cut -d' ' -f1
    else
        printf '%s\n' "$input"
    fi
done | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the hash changes, so that make rebuilds what
# depends on it by content and not by date
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    echo "stamp: $(basename "$stamp") changed"
fi
