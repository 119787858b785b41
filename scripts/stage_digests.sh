#!/bin/sh
# ==============================================================================
# stage_digests.sh  SHA-256 of every stage and hand-off file
# ==============================================================================

# Databases are compared as DEF, which carries no date, and every other
# file as written. Two builds of one commit repeat when their lists match.
set -eu
build=$1
out=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

ls "$build"/*.odb >/dev/null

for db in "$build"/*.odb; do
    name=$(basename "$db" .odb)
    printf 'read_db %s\nwrite_def %s\n' "$db" "$work/$name.def" > "$work/$name.tcl"
done
ls "$work"/*.tcl | xargs -P 4 -I {} sh -c 'openroad -exit -no_init -threads 1 {} > {}.log 2>&1 || { cat {}.log; exit 1; }'

{
    for db in "$build"/*.odb; do
        name=$(basename "$db" .odb)
        test -s "$work/$name.def"
        echo "$(sha256sum < "$work/$name.def" | cut -c1-64)  $name.odb as DEF"
    done
    for file in "$build"/*.v "$build"/*.gds "$build"/*.def "$build"/eco/*.spef "$build"/views/*; do
        test -f "$file" || { echo "digests: $file is missing" >&2; exit 1; }
        echo "$(sha256sum < "$file" | cut -c1-64)  ${file#$build/}"
    done
} > "$out"
cat "$out"
