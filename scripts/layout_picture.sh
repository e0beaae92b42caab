#!/usr/bin/env bash
set -euo pipefail
database=$1
picture=$2
width=$3
height=$4
shift 4
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "read_db $database
write_def $work/layout.def" > "$work/def.tcl"
openroad -no_init -exit "$work/def.tcl" > "$work/def.log"

PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 DEF=$work/layout.def PNG=$picture \
  WIDTH=$width HEIGHT=$height EXTRA_LEFS="$*" MARKS=${MARKS:-} \
  klayout -zz -r "$(dirname "$0")/layout_picture.py"
