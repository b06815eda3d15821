#!/usr/bin/env bash
# Run the team simulator with the project's generic options
#   tools/sim.sh --top NAME --list FILE [--netlist] [--seed N] [--threads N] [SOURCE...] [+PLUSARG...]
set -uo pipefail

simulator=${SIM_TOOL:-poppy}
top=""
list=""
seed=1
threads=4
netlist=0
rest=()
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top=$2; shift 2 ;;
        --list) list=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --netlist) netlist=1; shift ;;
        *) rest+=("$1"); shift ;;
    esac
done
[ -n "$top" ] || { echo "sim.sh: --top is missing"; exit 2; }
[ -f "$list" ] || { echo "sim.sh: file list '$list' is missing"; exit 2; }

# Netlists run on the kit's cell models without their timing
options=()
[ "$netlist" -eq 1 ] && options+=(-nospecify)

# Give each failed assertion one line of its own, since poppy reports it over two
# (the message, then its time and scope), and a check greps for "sim: assertion".
"$simulator" sim "${options[@]}" -f "$list" --top "$top" --seed "$seed" --threads "$threads" "${rest[@]}" 2>&1 \
    | awk '{ print; fflush() }
           / \[ProcAssertFail\] (concurrent|immediate) assertion failed$/ { failed = 1; next }
           failed && $1 == "Time:" && $3 == "Scope:" { print "sim: assertion " $4 " failed at " $2; fflush() }
           { failed = 0 }'
exit "${PIPESTATUS[0]}"
