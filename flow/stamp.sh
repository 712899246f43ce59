#!/bin/bash
# Rewrites a stage's stamp only when the hash of its inputs and settings changes, so that make redoes a
# stage when the content of its inputs changes and not when only their dates do.
set -euo pipefail
stamp=$1
shift
hash=$({ sha256sum "$@"; printf '%s\n' "${STAMP_SETTINGS:-}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
