#!/bin/sh
# RTL files of a module and every module below it
set -eu

known=$(ls rtl/*.v | sed 's|^rtl/||; s|\.v$||')
found=""
todo=$1

# Follow instances down from the module named by the argument. Each module
# stands in rtl/NAME.v, so a file needs every known name that it mentions
# outside its comments.
while [ -n "$todo" ]; do
  module=${todo%% *}
  todo=$(echo "${todo#"$module"}" | sed 's/^ *//')
  case " $found " in
    *" $module "*) continue ;;
  esac
  if [ ! -f "rtl/$module.v" ]; then
    echo "rtl_files: rtl/$module.v is missing" >&2
    exit 1
  fi
  found="$found $module"
  words=$(sed 's|//.*||' "rtl/$module.v" | grep -oE '[A-Za-z_][A-Za-z0-9_]*' | sort -u)
  for word in $words; do
    for name in $known; do
      if [ "$word" = "$name" ]; then
        todo="$todo $word"
      fi
    done
  done
done

# print in a stable order
for module in $found; do
  echo "rtl/$module.v"
done | sort
