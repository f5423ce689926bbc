#!/usr/bin/env bash
# Usage: tools/equivalence_paired.sh BUILD NETLIST LIBERTY...
# Proves NETLIST equal to BUILD/synth.v register by register, with the registers paired by name.
set -euo pipefail
build=$1
netlist=$2
shift 2

work=$(realpath "$build")/equivalence_paired
rm -rf "$work"
mkdir -p "$work/in"
python3 scripts/remove_ports.py "$build/synth.v" "$work/in/golden.v" --port scan_out --keep-drivers
python3 scripts/remove_ports.py "$netlist" "$work/in/net.v" --port scan_out

liberty=$(printf "'%s', " "$@")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|${THREADS:-8}|" tools/equivalence_paired.yaml > "$work/job.yaml"

# Only exit 0 is a proof.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out
exit $status
