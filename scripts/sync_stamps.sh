#!/usr/bin/env bash
# Gives every tracked source file back the date it had when make last saw
# the same content, so that a fresh checkout over a kept build/ reruns only
# the stages whose inputs really changed.
set -u
cd "$(dirname "$0")/.."
[ -d build ] || exit 0
table=build/.source_dates
touch "$table"

declare -A known_hash known_date
while read -r path hash date; do
    known_hash[$path]=$hash
    known_date[$path]=$date
done < "$table"

next=$(mktemp)
git ls-files -z -- rtl constraints flow scripts tests/cases Makefile 2>/dev/null |
while IFS= read -r -d '' path; do
    [ -f "$path" ] || continue
    hash=$(sha1sum "$path" | cut -c1-40)
    if [ "${known_hash[$path]:-}" = "$hash" ]; then
        touch -m -d "@${known_date[$path]}" "$path"
        echo "$path $hash ${known_date[$path]}"
    else
        echo "$path $hash $(stat -c %Y "$path")"
    fi
done > "$next"
mv "$next" "$table"
