#!/bin/sh
set -eu

variant=$1
output=$2
source=rtl/mem_test.sv
enable='  assign gate_enable = request_synced | test_acknowledge | test_hold | (ready & ~armed);'

case $variant in
  open)
    replacement="  assign gate_enable = 1'b1;"
    ;;
  # a gate that stays shut when the scrub ends, so the start is never armed
  no_arm)
    replacement='  assign gate_enable = request_synced | test_acknowledge | test_hold;'
    ;;
  *)
    echo "unknown variant $variant" >&2
    exit 1
    ;;
esac

if [ "$(grep -cxF "$enable" $source)" != 1 ]; then
  echo "$source: the gate enable line is not there exactly once" >&2
  exit 1
fi

mkdir -p "$(dirname "$output")"
awk -v enable="$enable" -v replacement="$replacement" '
  $0 == "module mem_test (" { print "module mem_test_open ("; next }
  $0 == enable { print replacement; next }
  { print }
' $source > "$output"

if [ "$(grep -cxF "$replacement" "$output")" != 1 ] || [ "$(grep -cxF 'module mem_test_open (' "$output")" != 1 ]; then
  echo "$output: the copy was not made" >&2
  exit 1
fi
