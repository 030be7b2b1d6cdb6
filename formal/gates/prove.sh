#!/bin/sh
set -e

unit=$1
dir=$2
gold_rtl=$3
gate_rtl=$4
seconds=$5
shift 5

here=$(cd "$(dirname "$0")" && pwd)
params=""
reset_once=""
while [ $# -gt 0 ]; do
  case $1 in
    --reset-once) reset_once="$reset_once --reset-once $2"; shift 2 ;;
    *) params="$params $1"; shift ;;
  esac
done

trap 'echo "$unit: ERROR, see $dir"' EXIT
rm -rf "$dir"
mkdir -p "$dir"
cd "$dir"

# MITER
UNIT=$unit PARAMS="$params" GOLD_RTL=$gold_rtl GATE_RTL=$gate_rtl CELLS="$here/../cells.v $here/kit_cells.v" \
  MACROS=$here/macros.v yosys -q -l miter.log -c "$here/miter.tcl" > /dev/null
python3 "$here/miter_top.py" ports.json top.sv $reset_once
yosys -q -l model.log "$here/model.ys" > /dev/null

# PROOF
# dprove runs signal correspondence and induction before its interpolation and PDR engines,
# which closes the miter where pdr alone does not.
start=$(date +%s)
status=0
timeout "$seconds" yosys-abc -c "read_aiger design.aig; fold; strash; print_stats; dprove -v" > abc.log 2>&1 || status=$?
echo "seconds $(( $(date +%s) - start ))" >> abc.log
trap - EXIT
if [ $status -eq 124 ]; then
  echo "$unit: TIMEOUT after $seconds s"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "$unit: abc failed with status $status"
  exit 1
fi
if grep -q "Networks are equivalent" abc.log; then
  echo "$unit: PASS in $(tail -1 abc.log | cut -d' ' -f2) s"
  exit 0
fi

# COUNTEREXAMPLE
# An undecided miter is searched to 40 steps, so that a real difference is told apart from a
# proof that did not close. Either way the proof fails.
timeout "$seconds" yosys-abc -c "read_aiger design.aig; fold; strash; bmc3 -F 40 -v" > bmc.log 2>&1 || true
if grep -q "was asserted in frame" bmc.log; then
  echo "$unit: FAIL, outputs differ at step $(grep -o 'asserted in frame [0-9]*' bmc.log | grep -o '[0-9]*$')"
else
  echo "$unit: FAIL, $(grep -o 'Networks are [A-Z]*' abc.log | tail -1 | cut -d' ' -f3 | tr A-Z a-z)"
fi
exit 1
