#!/usr/bin/env bash
# rewrites STAMP only when the content of the listed inputs changed, so that make
# redoes a stage after a content change and not after a fresh checkout
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
    [ -f "$input" ] || { echo "content_stamp: missing input $input" >&2; exit 1; }
done
new=$(sha256sum "$@" | sed "s|  $PWD/|  |")
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    printf '%s\n' "$new" > "$stamp"
fi
