#!/usr/bin/env bash
# Check that the tools of the flow are installed
set -u

missing=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad sta verilator python3 make sha256sum bc; do
  if command -v "$tool" >/dev/null; then
    echo "found $tool"
  else
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
