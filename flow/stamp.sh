#!/bin/bash
# Writes the checksum of a stage's inputs to OUT, and touches OUT only when the checksum changes,
# so that make redoes a stage when the content of its inputs changes and not their dates. An
# input FILE:SECTION stands for the lines of FILE before its first section plus the named section.
set -eu
out=$1
shift
sum=$(
  for item in "$@"; do
    case $item in
      *:*)
        file=${item%%:*}
        section=${item#*:}
        echo "== $item"
        awk -v section="# $section" '
          /^# [A-Z][A-Z ]*$/ { seen = 1; inside = ($0 == section) }
          !seen || inside' "$file"
        ;;
      *)
        echo "== $item"
        cat "$item"
        ;;
    esac
  done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$out")"
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$sum" ]; then
  echo "$sum" > "$out"
fi
