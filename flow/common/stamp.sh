#!/bin/sh
# Content stamp
set -eu -o pipefail
stamp=$1
shift

# Fail on an input that names a path but is no file, since hashing the name
# in its place would let the stage run without it
for input in "$@"; do
    if [ -f "$input" ]; then
        continue
    fi
    case $input in
        *[[:space:]]*) ;;
        */*)
            echo "stamp: $(basename "$stamp") has no input file $input" >&2
            exit 1;;
    esac
done

# Hash a file. A text file is hashed without the lines that only carry a date
# or the writer's version (a SPEF's *DATE and *VERSION, a generated-by
# comment), so that equal content gives an equal stamp.
digest() {
    case $1 in
        *.odb|*.gds|*.gz|*.png)
            cat "$1";;
        *)
            sed -E '/^\*(DATE|VERSION) "[^"]*"$/d; /^(#|\/\/|\/\*) generated-by: /d' "$1";;
    esac | sha256sum | cut -d' ' -f1
}

# Hash the inputs; one that is no file, such as a list of settings, counts as text
hash=$(for input in "$@"; do
    if [ -f "$input" ]; then
        digest "$input"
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
