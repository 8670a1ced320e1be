#!/bin/sh
# ============================================================================
# stamp.sh : rewrite a stamp only when its inputs' content changed
# ============================================================================
# Usage: stamp.sh STAMP [FILE | NAME=VALUE]...
# The stamp keeps the hash of every input. Its date moves only when a hash
# does, so make redoes a stage for new content and never for a new date.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  for input in "$@"; do
    case $input in
      *=*) echo "$input" ;;
      *)   if [ -f "$input" ]; then sha256sum "$input"; else echo "missing $input"; fi ;;
    esac
  done
} >"$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
