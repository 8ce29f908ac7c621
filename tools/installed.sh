#!/bin/sh
# ---------------------------------------------------------------------------
# installed.sh  Presence and versions of the tools the flow calls
# ---------------------------------------------------------------------------
set -eu

status=0
for program in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout; do
  if command -v "$program" >/dev/null 2>&1; then
    echo "found $program"
  else
    echo "missing $program" >&2
    status=1
  fi
done
exit $status
