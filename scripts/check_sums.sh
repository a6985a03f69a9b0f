#!/usr/bin/env bash
# Files against their recorded checksums
set -uo pipefail

folder=$1
sums=$2
label=$3

if [ ! -s "$sums" ]; then
  echo "FAIL $label: no checksums in $sums"
  exit 1
fi

status=0
while read -r sum name; do
  if [ ! -f "$folder/$name" ]; then
    echo "FAIL $label: $name is missing"
    status=1
  elif [ "$(sha256sum "$folder/$name" | cut -d ' ' -f 1)" = "$sum" ]; then
    echo "$label: $name equals its checksum"
  else
    echo "FAIL $label: $name differs from its checksum"
    status=1
  fi
done < "$sums"
exit $status
