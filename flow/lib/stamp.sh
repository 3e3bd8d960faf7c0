#!/bin/sh
# Rewrite a stage's stamp only when the hash of its inputs changes, so make follows content, not dates.
# Arguments after the stamp are files (hashed by content) or settings (hashed as text).
stamp=$1
shift
hash=$(for item in "$@"; do
  if [ -f "$item" ]; then sha256sum "$item"; else echo "setting $item"; fi
done | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
