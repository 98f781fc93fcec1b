#!/bin/bash
# Prove the request queue's live-entry property on the RTL or on a changed copy of it.
# usage: prove_request_queue.sh BUILD_DIR [rtl|mutant21|room6] [free|unread]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$(mkdir -p "$1" && cd "$1" && pwd)
variant=${2:-rtl}
work=$build/request_queue_$variant
export TMPDIR=${TMPDIR:-/tmp}

rm -rf "$work"
mkdir -p "$work/src"
cp "$rtl/l1d_pkg.sv" "$work/src/"
cp "$root/tests/formal/clock_gate_open.sv" "$root/tests/formal/request_queue_live.sv" \
   "$root/tests/formal/request_queue_live.sby" "$work/src/"

# room test of the copy
room="count_next < 3'(QUEUE_ENTRIES)"
case $variant in
  rtl)      bound="" ;;
  mutant21) bound="3'd5" ;;
  room6)    bound="3'd6" ;;
  *)        echo "unknown variant $variant" >&2; exit 1 ;;
esac
if [ "$(grep -cF "$room" "$rtl/l1d_request_queue.sv")" != 1 ]; then
  echo "room test not found in $rtl/l1d_request_queue.sv" >&2
  exit 1
fi
if [ -z "$bound" ]; then
  cp "$rtl/l1d_request_queue.sv" "$work/src/"
else
  sed "s/count_next < 3'(QUEUE_ENTRIES)/count_next < $bound/" "$rtl/l1d_request_queue.sv" \
    > "$work/src/l1d_request_queue.sv"
  grep -F "count_next < $bound" "$work/src/l1d_request_queue.sv"
fi

cd "$work/src"
sby -f --prefix "$work/run" request_queue_live.sby ${3:-free unread}
