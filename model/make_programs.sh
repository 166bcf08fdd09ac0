#!/bin/bash
# Program images for the benches
#
# Usage: model/make_programs.sh [--check]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
source=model/programs/tile.asm
images="16:16 16:4 16:1 12:2 20:16 12:1"

check=0
case "${1:-}" in
    "") ;;
    --check) check=1 ;;
    *) echo "usage: $0 [--check]" >&2; exit 2 ;;
esac

cd "$root" || exit 1
if [ $check = 1 ]; then
    output=$(mktemp -d)
    trap 'rm -rf "$output"' EXIT
else
    output=tests/cases
    mkdir -p "$output"
fi

# Compare or keep one assembled image
settle() {
    local name=$1
    if [ $check = 0 ]; then
        echo "$name: written"
    elif [ ! -f "tests/cases/$name" ]; then
        echo "$name: missing from tests/cases"
        failed=1
    elif cmp -s "$output/$name" "tests/cases/$name"; then
        echo "$name: up to date"
    else
        echo "$name: differs from a fresh assembly"
        failed=1
    fi
}

# Assemble each image of the tile program
failed=0
for image in $images; do
    depth=${image%:*}
    models=${image#*:}
    name=program_d${depth}_m${models}.hex
    if ! python3 model/assemble.py "$source" -D DEPTH="$depth" -D MODELS="$models" \
            -o "$output/$name" >/dev/null; then
        echo "$name: assembly failed"
        failed=1
        continue
    fi
    settle "$name"
done

# Assemble the benches' own programs at the design's depth
for program in tests/cases/*.asm; do
    name=program_$(basename "$program" .asm).hex
    if ! python3 model/assemble.py "$program" -D DEPTH=12 -o "$output/$name" >/dev/null; then
        echo "$name: assembly failed"
        failed=1
        continue
    fi
    settle "$name"
done

if [ $failed = 1 ]; then
    echo "program images: FAIL"
    exit 1
fi
echo "program images: OK"
