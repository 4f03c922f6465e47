#!/usr/bin/env bash
# ============================================================================
# check_installed.sh: fail when a design tool is missing
# ============================================================================
set -euo pipefail

# The design tools come with the machine; a missing one fails the run.
for tool in gatesyn laypnr poppy eqcheck signoff openroad sta verilator; do
  command -v "$tool" >/dev/null || { echo "ci: $tool is not installed"; exit 1; }
done
