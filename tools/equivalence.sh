#!/usr/bin/env bash
# Usage: tools/equivalence.sh BUILD NETLIST LIBERTY...
set -euo pipefail
build=$1
netlist=$2
shift 2

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# build folder with its inputs one level below.
work=$(realpath "$build")/equivalence
rm -rf "$work"
mkdir -p "$work/in"
cp "$build/ref.v" "$build/ref.v.boxes" "$work/in/"
cp -r "$build/stages" "$work/in/stages"
python3 scripts/remove_ports.py "$netlist" "$work/in/net.v" --port scan_out

liberty=$(printf "'%s', " "$@")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|${THREADS:-8}|" tools/equivalence.yaml > "$work/job.yaml"

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out
exit $status
