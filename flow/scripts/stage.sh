#!/bin/sh
# ----------------------------------------------------------------------------
# stage.sh               Rerun a flow stage when its inputs' content changes
# ----------------------------------------------------------------------------
# stage.sh STAMP INPUT... -- COMMAND...    (the stage writes STAMP.odb or STAMP.content)
set -eu

stamp=$1
shift

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ $# -eq 0 ]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

# Hash names and contents, so that a renamed or added file counts too.
for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "stage.sh: missing input $file" >&2
        exit 1
    fi
done
hash=$( (for file in $inputs; do echo "$file"; cat "$file"; done) | sha256sum | cut -d' ' -f1)

# A stage leaves STAMP.odb, or STAMP.content where it writes no database
# (the engine's views).
name=$(basename "$stamp")
output=$stamp.odb
if [ ! -f "$output" ] && [ -f "$stamp.content" ]; then
    output=$stamp.content
fi
if [ -f "$stamp.sha256" ] && [ -f "$output" ] && [ "$(cat "$stamp.sha256")" = "$hash" ]; then
    echo "$name: inputs unchanged, kept $output"
    exit 0
fi

# STAGE_QUERY=1 only tells whether the stage would run again.
if [ "${STAGE_QUERY:-0}" = 1 ]; then
    echo "$name: inputs changed, would rerun"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp.sha256"
start=$(date +%s)
"$@"
echo "$hash" > "$stamp.sha256"
echo "$name: done in $(( $(date +%s) - start )) s" | tee "$stamp.time"
