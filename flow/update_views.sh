#!/bin/bash
# Moves freshly written views into place, leaving a view whose content is unchanged untouched, so
# that the levels built from it are not redone for its date alone.
set -eu
new=$1
views=$2
for file in "$new"/*; do
  name=$(basename "$file")
  if ! cmp -s "$file" "$views/$name"; then
    cp "$file" "$views/$name"
  fi
done
rm -rf "$new"
