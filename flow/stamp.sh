#!/bin/sh
# Rewrites the stamp only when the sums of its inputs change, so make redoes a
# stage on a change of content and never on a date alone.
stamp=$1
shift
sha256sum "$@" > "$stamp.$$" || { rm -f "$stamp.$$"; exit 1; }
if cmp -s "$stamp.$$" "$stamp"; then
  rm -f "$stamp.$$"
else
  mv "$stamp.$$" "$stamp"
fi
