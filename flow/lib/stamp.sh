#!/usr/bin/env bash
# Content stamp of a stage's inputs
set -u -o pipefail
(($# >= 1)) || { echo "usage: flow/lib/stamp.sh STAMP [FILE...]"; exit 2; }
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Hash every input, and name the missing ones, so that a file that appears counts too
{
    for file in "$@"; do
        # Paths inside the project count from its folder, so that a checkout elsewhere keeps
        # its stamps
        name=${file#"$PWD"/}
        if [[ -f $file ]]; then
            hash=$(sha256sum <"$file") || exit 1
            echo "${hash%% *}  $name"
        else
            echo "missing $name"
        fi
    done
} >"$stamp.new" || exit 1

# Keep the old stamp and its date while the content is the same. A new stamp takes the
# oldest date, so that results built before the stamps existed are kept.
if [[ ! -f $stamp ]]; then
    mv "$stamp.new" "$stamp"
    touch -d @0 "$stamp"
    echo "stamp: $(basename "$stamp") started"
elif cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: $(basename "$stamp") changed"
fi
