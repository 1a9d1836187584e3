#!/usr/bin/env bash
#------------------------------------------------------------------------------
# sim_four_state.sh
# Four-state simulation for the project's check scripts
#------------------------------------------------------------------------------

# sim_four_state.sh [--gates] FILELIST TOP [+PLUSARG ...]
# Netlists (--gates) run without their specify blocks, from X, with no delay.

set -u

options=()
if [ "${1:-}" = "--gates" ]; then
    options+=(-nospecify)
    shift
fi
if [ $# -lt 2 ]; then
    echo "sim_four_state: needs a file list and a top module" >&2
    exit 2
fi
list=$1
top=$2
shift 2

exec "${SIM_TOOL:-poppy}" sim --threads "${SIM_THREADS:-1}" "${options[@]}" -f "$list" --top "$top" "$@"
