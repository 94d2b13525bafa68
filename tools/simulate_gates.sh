#!/usr/bin/env bash
# Gate-level simulation with Poppy
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 FILELIST TOP SEED [PLUSARG...]" >&2
    exit 2
fi
filelist=$1
top=$2
seed=$3
shift 3

# Run four-state from X with the cells' timing off. An $error ends with exit code 1.
exec ${SIM:-poppy} sim -nospecify --threads "${NUM_THREADS:-4}" --build-threads "${NUM_THREADS:-4}" \
    -f "$filelist" --top "$top" --seed "$seed" ${SIM_FLAGS:-} "$@"
