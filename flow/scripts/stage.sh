#!/usr/bin/env bash
set -euo pipefail

key_file=$1
output=$2
inputs=$3
strings=$4
shift 4

# DRY RUN
# Under make -n the command only prints, so the key must stay as it is.
make_flags=${MAKEFLAGS:-}
make_flags=${make_flags%% *}
if [[ $make_flags != -* && $make_flags == *n* ]]; then
  "$@"
  exit 0
fi

# CONTENT KEY
# The key covers the content of every input, the settings given as strings,
# the command itself and the tool versions, never the files' dates.
key=$(
  {
    for file in $inputs; do
      if [ ! -f "$file" ]; then
        echo "stage.sh: missing input $file" >&2
        exit 1
      fi
      printf '%s  %s\n' "$(sha256sum <"$file" | cut -d' ' -f1)" "$file"
    done
    printf '%s\n' "$strings" "$*"
    yosys -V
    openroad -version
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$key_file" ] && [ -f "$output" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "$(basename "$output") is up to date (key ${key:0:12})"
  exit 0
fi

# RUN
rm -f "$key_file"
start=$(date +%s)
"$@"
if [ ! -f "$output" ]; then
  echo "stage.sh: $output was not written" >&2
  exit 1
fi
mkdir -p "$(dirname "$key_file")"
echo "$key" >"$key_file"
echo "$(basename "$output") built in $(( $(date +%s) - start )) s (key ${key:0:12})"
