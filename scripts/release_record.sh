#!/usr/bin/env bash
# usage: scripts/release_record.sh OLD=TREE NEW=TREE >releases/OLD.patch
# RECORD_PATHS names the folders and files that the record covers (default: rtl tb model), and
# RECORD_EXCLUDE names that it leaves out wherever they stand, beside __pycache__.
set -euo pipefail
export LC_ALL=C TZ=UTC

if [ $# -ne 2 ] || [[ $1 != ?*=?* ]] || [[ $2 != ?*=?* ]]; then
  echo "usage: $0 OLD_RELEASE=TREE NEW_RELEASE=TREE" >&2
  exit 2
fi
old_release=${1%%=*}
old_tree=$(realpath -e "${1#*=}")
new_release=${2%%=*}
new_tree=$(realpath -e "${2#*=}")

folders=${RECORD_PATHS:-rtl tb model}
excluded="-x __pycache__"
for name in ${RECORD_EXCLUDE:-}; do
  excluded="$excluded -x $name"
done
for tree in "$old_tree" "$new_tree"; do
  for folder in $folders; do
    test -e "$tree/$folder" || { echo "$tree has no $folder" >&2; exit 1; }
  done
done

# The newer tree is a/ and the older b/, so that patch -p1 at the root turns the newer sources
# into the older ones.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
ln -s "$new_tree" "$work/a"
ln -s "$old_tree" "$work/b"

listed=$(for folder in $folders; do if [ -d "$new_tree/$folder" ]; then echo "$folder/"; else echo "$folder"; fi; done \
  | paste -sd, - | sed 's/,/, /g')
echo "release $old_release's $listed from release $new_release's, written by scripts/release_record.sh"
cd "$work"
for folder in $folders; do
  status=0
  diff -ruN $excluded "a/$folder" "b/$folder" >"${folder//\//_}.diff" || status=$?
  if [ $status -gt 1 ]; then
    echo "diff of $folder failed" >&2
    exit 1
  fi
  # a single file gets the command line that a folder's sections carry
  if [ -f "a/$folder" ] && [ -s "${folder//\//_}.diff" ]; then
    sed -i "1i diff -ruN $excluded a/$folder b/$folder" "${folder//\//_}.diff"
  fi
  # File dates are left out, so that the same trees give the same record. The epoch date of an absent
  # file stays, because patch takes it as the sign to create or delete that file.
  sed -E '/^(---|\+\+\+) [^\t]*\t1970-01-01 00:00:00/!s/^((---|\+\+\+) [^\t]*)\t.*$/\1/' "${folder//\//_}.diff"
done
