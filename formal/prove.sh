#!/bin/sh
# ----------------------------------------------------------------------------
# prove.sh  Runs one mutant proof on one source tree
# ----------------------------------------------------------------------------

# prove.sh NAME TREE FOLDER "FILES" "EDITS" ["TOP_OPTIONS"]
# FILES are read from TREE, EDITS are source:edit pairs whose sed scripts
# lie in formal/NAME. TOP_OPTIONS are added to the read_slang line of the
# proof, such as a parameter of the miter.
set -eu

name=$1
tree=$2
folder=$3
files=$4
edits=$5
top=${6:-}

rm -rf "$folder"
mkdir -p "$folder"
for file in $files; do
  cp "$tree/$file" "$folder/"
done
cp formal/cells/* formal/"$name"/*.sv "$folder/"
for extra in formal/"$name"/*.v; do
  if [ -e "$extra" ]; then cp "$extra" "$folder/"; fi
done

# mutant copies
for pair in $edits; do
  source=${pair%%:*}
  edit=${pair#*:}
  formal/mutate.sh "$tree/$source" formal/"$name"/"$edit".sed \
    "$folder/$(basename "$source" .v)_mutant.v"
done

# top parameters
sed -e "/^read_slang /s/\$/ $top/" formal/"$name"/"$name".sby > "$folder/$name.sby"

status=0
(cd "$folder" && sby -f "$name.sby" > sby.log 2>&1) || status=$?
grep -E 'summary: (engine|successful|counterexample|  failed)' "$folder/sby.log" | sed 's/^SBY [0-9:]* //' || true
[ "$status" -eq 0 ] && grep -q 'DONE (PASS' "$folder/sby.log"
