#!/usr/bin/env bash
# Content stamp of a stage's inputs
set -euo pipefail

usage() {
  echo "usage: content_stamp.sh STAMP [--dry-run] [--strip PREFIX]... [--value TEXT]... FILE..." >&2
  exit 2
}

[ $# -ge 1 ] || usage
stamp=$1
shift
dry_run=0
strips=()
values=()
files=()
while [ $# -gt 0 ]; do
  case $1 in
    --dry-run) dry_run=1; shift ;;
    --strip) [ $# -ge 2 ] || usage; strips+=("$2"); shift 2 ;;
    --value) [ $# -ge 2 ] || usage; values+=("$2"); shift 2 ;;
    -*) usage ;;
    *) files+=("$1"); shift ;;
  esac
done
name=$(basename "$stamp")

# Refuse an empty or broken input list
if [ ${#files[@]} -eq 0 ]; then
  echo "$name: FAIL, no input files given" >&2
  exit 1
fi
# Leave the stamp alone in a dry run whose inputs are not built yet
for file in "${files[@]}"; do
  if [ ! -f "$file" ] && [ $dry_run -eq 1 ]; then
    echo "$name: input $file not built yet, stamp left as it is"
    exit 0
  elif [ ! -f "$file" ]; then
    echo "$name: FAIL, missing input $file" >&2
    exit 1
  fi
done

# Hash the files under names free of the checkout and build folders
new=$stamp.new
mkdir -p "$(dirname "$stamp")"
{
  for file in "${files[@]}"; do
    label=$file
    for prefix in "${strips[@]}"; do
      label=${label#"$prefix"}
    done
    hash=$(sha256sum < "$file")
    printf '%s  %s\n' "${hash%% *}" "$label"
  done
  for value in "${values[@]}"; do
    printf 'value  %s\n' "$value"
  done
} | LC_ALL=C sort -u -k 2 -k 1 > "$new"

# Keep the old stamp, and its date, when nothing changed
if [ -f "$stamp" ] && cmp -s "$stamp" "$new"; then
  rm -f "$new"
  echo "$name: inputs unchanged"
  exit 0
fi
if [ -f "$stamp" ]; then
  echo "$name: inputs changed"
  diff "$stamp" "$new" | sed -n 's/^[<>] [^ ]*  //p' | cut -c 1-100 | LC_ALL=C sort -u | sed 's/^/  changed: /' || true
else
  echo "$name: new stamp"
fi
mv -f "$new" "$stamp"
