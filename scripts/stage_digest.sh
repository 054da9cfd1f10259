#!/bin/sh
# Digest of one stage's inputs: its section of flow/config.mk and the design-wide head (settings only,
# comments left out), and the named files, named relative to the checkout, so that a build folder
# copied to another checkout of the same commit redoes nothing.
# Usage: stage_digest.sh STAGE STAMP FILE...  (STAMP is rewritten only when the digest changes)
set -eu
stage=$1
stamp=$2
shift 2

digest=$({
  awk -v stage="$stage" '
    /^# (synthesis|floorplan|placement|clock tree|routing)$/ { section = substr($0, 3); next }
    /^[[:space:]]*(#|$)/ { next }
    section == "" || section == stage { print }
  ' flow/config.mk
  for file in "$@"; do
    echo "== ${file#"$PWD"/}"
    cat "$file"
  done
} | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "$stage: inputs changed"
fi
