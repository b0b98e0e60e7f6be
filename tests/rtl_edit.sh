# Edited copy of the RTL for the benches' bad cases

# Print the RTL folder a bench builds from: ROOT/rtl or RTL_DIR, or a copy in BUILD with the sed
# script RTL_EDIT applied, which must change something.
rtl_folder() {
  local root=$1 build=$2 copy origin
  origin=${RTL_DIR:-$root/rtl}
  if [ -z "${RTL_EDIT:-}" ]; then
    echo "$origin"
    return 0
  fi
  copy=$build/rtl_edited
  rm -rf "$copy"
  cp -r "$origin" "$copy"
  echo "applying $RTL_EDIT to a copy of the RTL" >&2
  sed -i -f "$RTL_EDIT" "$copy"/*/*.sv
  if diff -rq "$origin" "$copy" > /dev/null; then
    echo "BUILD FAIL: $RTL_EDIT changed nothing" >&2
    return 1
  fi
  echo "$copy"
}
