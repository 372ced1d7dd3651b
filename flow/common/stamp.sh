#!/bin/sh
set -eu
stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new"
{
  printf 'settings %s\n' "$settings"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp.sh: missing input $file" >&2
      exit 1
    fi
    sha256sum "$file"
  done
} > "$fresh"

# The stamp keeps its date unless the content changed, so make redoes a stage on new content only.
if cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
else
  mv "$fresh" "$stamp"
  echo "inputs of $(basename "$stamp") changed"
fi
