#!/usr/bin/env bash
# Four-state simulation hook: file list, top module, then plusargs
set -euo pipefail
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" "$@"
