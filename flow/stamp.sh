#!/bin/sh
# Content stamp of a stage's inputs
set -eu

# arguments: STAMP [-s SETTING]... FILE...
stamp=$1
shift
list=$(mktemp)
trap 'rm -f "$list"' EXIT

# hash settings and files in the order given
while [ $# -gt 0 ]; do
  case $1 in
    -s)
      printf 'setting %s\n' "$2" >>"$list"
      shift 2
      ;;
    *)
      if [ ! -f "$1" ]; then
        echo "stamp: missing input $1" >&2
        exit 1
      fi
      sha256sum "$1" >>"$list"
      shift
      ;;
  esac
done
hash=$(sha256sum <"$list" | cut -d' ' -f1)

# Rewrite the stamp only when the hash changes, so that make sees a new date
# only then.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" >"$stamp"
echo "stamp: $stamp changed"
