#!/bin/sh
# ---------------------------------------------------------------------------
# stamp.sh : rewrite a stage stamp when its inputs' contents change
# ---------------------------------------------------------------------------
# Usage: stamp.sh STAMP INPUT...
# The stamp keeps its date while the inputs' contents stay the same, so make
# reruns a stage for a changed file and never for a touched one.
set -e
stamp=$1
shift
sums=$(sha256sum "$@")
hash=$(printf '%s\n' "$sums" | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$hash" > "$stamp"
fi
