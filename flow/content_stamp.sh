#!/bin/sh
set -eu

stamp=$1
settings=$2
shift 2

new=$stamp.new
printf 'settings %s\n' "$(printf '%s' "$settings" | sha256sum | cut -d' ' -f1)" > "$new"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "content_stamp: $file is missing" >&2
    rm -f "$new"
    exit 1
  fi
  printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file" >> "$new"
done

# The stamp keeps its date unless a hash moved, so that make redoes a stage on content alone.
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
