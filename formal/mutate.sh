#!/bin/sh
# ----------------------------------------------------------------------------
# mutate.sh  Writes a mutant copy of one RTL file
# ----------------------------------------------------------------------------

# mutate.sh SOURCE EDIT OUTPUT
# The edit is a sed script whose first line reads "# changes N". The diff
# of source and copy must hold exactly N removed and added lines, so that an
# edit that no longer matches the RTL stops the proof instead of proving the
# original against itself.
set -eu

source=$1
edit=$2
output=$3

expected=$(sed -n '1s/^# changes \([0-9][0-9]*\)$/\1/p' "$edit")
if [ -z "$expected" ]; then
  echo "mutate: $edit does not start with '# changes N'" >&2
  exit 1
fi

sed -f "$edit" "$source" > "$output"
changed=$(diff "$source" "$output" | grep -c '^[<>]' || true)
if [ "$changed" -ne "$expected" ]; then
  echo "mutate: $edit changes $changed lines of $source, expected $expected" >&2
  exit 1
fi
