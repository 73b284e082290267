#!/bin/bash
# Fails on messages in a layout log that mean a constraint or command was lost.
# Usage: check_log.sh LOG
set -euo pipefail
log=$1
[ -s "$log" ] || { echo "check_log: $log is missing or empty"; exit 1; }

# objects that an SDC or script names and the design lacks, exceptions left empty
if grep -E -n 'not found|does nothing|there is no clock|matched nothing' "$log"; then
    echo "check_log: $log shows a constraint that matched nothing"
    exit 1
fi
