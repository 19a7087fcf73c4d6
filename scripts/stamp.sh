#!/bin/sh
# Usage: stamp.sh STAMP INPUT...
# Writes the sha256 of each input file, and each NAME=VALUE word as it stands, to STAMP, and touches STAMP
# only when that list changes, so make redoes a stage on a change of content and never on a date alone.
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
# The list has a name of its own, because both outlines stamp the shared synthesis at the same time in CI.
list="$stamp.new.$$"
: > "$list"
for input in "$@"; do
    case $input in
        *=*)
            printf 'setting  %s\n' "$input" >> "$list"
            ;;
        *)
            if [ ! -f "$input" ]; then
                echo "stamp.sh: missing input $input" >&2
                rm -f "$list"
                exit 1
            fi
            sha256sum "$input" >> "$list"
            ;;
    esac
done
if cmp -s "$list" "$stamp"; then
    rm -f "$list"
else
    mv "$list" "$stamp"
fi
