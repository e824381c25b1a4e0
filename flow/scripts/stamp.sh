#!/bin/bash
# Content stamp for a flow stage
set -euo pipefail

# stamp.sh STAMP FILE... -- SETTING...: STAMP is rewritten only when the
# files' names or contents or the settings change, so that make reruns a
# stage on content and never on dates.

stamp=$1
shift

digest=$(
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
      echo "stamp.sh: input $1 is missing" >&2
      exit 1
    fi
    echo "$1 $(sha256sum < "$1" | cut -d' ' -f1)"
    shift
  done
  [ $# -gt 0 ] && shift
  printf '%s\n' "$@"
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "stamp: $(basename "$stamp" .sha) inputs changed"
fi
