#!/bin/sh
# Rewrite the stamp file only when the hash of the named files' content (and
# of STAMP_VALUES, for settings given on the command line) changes, so that
# make reruns a stage on new content and never on a new date.
set -e
stamp=$1
shift
hash=$( { echo "${STAMP_VALUES:-}"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
