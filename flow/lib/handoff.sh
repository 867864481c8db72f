#!/bin/bash
# Hand-off views of one revision

set -o nounset -o pipefail

if [ $# -ne 4 ]; then
  echo "usage: handoff.sh REVISION SLICE_DIR TOP_DIR OUT_DIR" >&2
  exit 2
fi
revision=$1
slice_dir=$2
top_dir=$3
out_dir=$4
log_dir=$(dirname "$out_dir")/logs/$revision
project_dir=$(cd "$(dirname "$0")/../.." && pwd)
threads=${THREADS:-1}

fail() {
  echo "FAIL handoff $revision: $*"
  exit 1
}

# Check the databases and the slice's views
echo "handoff $revision: slice from $slice_dir, top from $top_dir"
inputs=(
  "$slice_dir/6_final.odb" "$slice_dir/6_final.gds" "$slice_dir/6_final.v"
  "$slice_dir/6_final.spef" "$slice_dir/views/wcb_slice_slow.lib" "$slice_dir/views/wcb_slice_typical.lib"
  "$slice_dir/views/wcb_slice_fast.lib"
  "$top_dir/6_final.odb" "$top_dir/6_final.gds" "$top_dir/6_final.v"
  "$top_dir/6_final.spef"
  "$project_dir/constraints/wcb.func.sdc" "$project_dir/constraints/wcb.shift.sdc"
)
missing=0
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "handoff $revision: missing $file"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || fail "$missing of ${#inputs[@]} inputs missing"

# Refuse views older than the database they stand for. The top's GDS
# holds the slice's layout, so it must be newer than the slice's GDS too.
stale=0
older() {
  if [ "$1" -ot "$2" ]; then
    echo "handoff $revision: $1 is older than $2"
    stale=$((stale + 1))
  fi
}
older "$slice_dir/6_final.gds" "$slice_dir/6_final.odb"
older "$top_dir/6_final.gds" "$top_dir/6_final.odb"
older "$top_dir/6_final.gds" "$slice_dir/6_final.gds"
for corner in slow typical fast; do
  older "$slice_dir/views/wcb_slice_$corner.lib" "$slice_dir/6_final.odb"
done
[ $stale -eq 0 ] || fail "$stale views older than their databases"

rm -rf "$out_dir" "$log_dir"
mkdir -p "$out_dir" "$log_dir"

# Copy the layout, netlists, parasitics and constraints
copy() {
  cp "$1" "$out_dir/$2" || fail "could not copy $1"
  echo "handoff $revision: $2 from ${1#"$project_dir"/}"
  sources+=("$2 ${1#"$project_dir"/}")
}
sources=()
copy "$top_dir/6_final.gds" wcb.gds
copy "$top_dir/6_final.v" wcb.v
copy "$slice_dir/6_final.v" wcb_slice.v
copy "$top_dir/6_final.spef" wcb.spef
copy "$slice_dir/6_final.spef" wcb_slice.spef
copy "$project_dir/constraints/wcb.func.sdc" wcb.func.sdc
copy "$project_dir/constraints/wcb.shift.sdc" wcb.shift.sdc

# Write the top's abstract and its model at each corner
echo "handoff $revision: views of the top, logs in $log_dir"
LEVEL=wcb BUILD_DIR="$top_dir" SLICE_VIEWS="$(cd "$slice_dir/views" && pwd)" THREADS=$threads \
  VIEW_DIR="$out_dir" VIEW_LOG_DIR="$log_dir" \
  openroad -exit -no_init -threads "$threads" "$project_dir/flow/wcb/views.tcl" >"$log_dir/views.log" 2>&1 \
  || { tail -n 20 "$log_dir/views.log"; fail "views of the top"; }
grep '^views' "$log_dir/views.log"
sources+=("wcb.lef $top_dir/6_final.odb")
for corner in slow typical fast; do
  sources+=("wcb_$corner.lib $top_dir/6_final.odb $top_dir/6_final.spef $slice_dir/views/wcb_slice_$corner.lib")
done

# Check that every view is there and names its design
expected=(wcb.gds wcb.lef wcb_slow.lib wcb_typical.lib wcb_fast.lib wcb.v wcb_slice.v wcb.spef wcb_slice.spef
  wcb.func.sdc wcb.shift.sdc)
for name in "${expected[@]}"; do
  [ -s "$out_dir/$name" ] || fail "$name is missing or empty"
done
grep -q '^MACRO wcb$' "$out_dir/wcb.lef" || fail "wcb.lef has no MACRO wcb"
for corner in slow typical fast; do
  grep -q 'cell *( *"\?wcb"\? *)' "$out_dir/wcb_$corner.lib" || fail "wcb_$corner.lib has no cell wcb"
done
grep -q '^module wcb *(' "$out_dir/wcb.v" || fail "wcb.v has no module wcb"
grep -q '^module wcb_slice *(' "$out_dir/wcb_slice.v" || fail "wcb_slice.v has no module wcb_slice"
for name in wcb wcb_slice; do
  grep -q "^\*DESIGN \"$name\"" "$out_dir/$name.spef" || fail "$name.spef is not for $name"
done

# Write the manifest
manifest=$out_dir/MANIFEST
{
  echo "# Brackley-WCB hand-off, $revision revision"
  echo "# ASAP7 has one extraction rule set, so wcb.spef and wcb_slice.spef serve every corner."
  echo "# file bytes sha256 source"
  for name in "${expected[@]}"; do
    size=$(stat -c %s "$out_dir/$name")
    sum=$(sha256sum "$out_dir/$name" | cut -d ' ' -f 1) || fail "no checksum of $name"
    source=""
    for entry in "${sources[@]}"; do
      if [ "${entry%% *}" = "$name" ]; then
        source=${entry#* }
      fi
    done
    echo "$name $size $sum $source"
  done
} >"$manifest"
count=$(grep -vc '^#' "$manifest")
[ "$count" -eq ${#expected[@]} ] || fail "manifest lists $count files, not ${#expected[@]}"
echo "handoff $revision: $count files in $out_dir, listed in $manifest"
echo "PASS handoff $revision"
