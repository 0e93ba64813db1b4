#!/bin/sh
set -e
if [ $# -lt 3 ]; then
  echo "gate_sim.sh: TOP FILELIST START [PLUSARGS] expected" >&2
  exit 2
fi
top=$1
list=$2
start=$3
shift 3

case $start in
  x) initial= ;;
  *[!0-9]*|'') echo "gate_sim.sh: START must be x or a seed, not '$start'" >&2; exit 2 ;;
  *) initial="-initreg random:$start" ;;
esac

# zero delay: the cell models' specify blocks and timing checks are left out
exec poppy sim --threads "${SIM_THREADS:-4}" -nospecify --top "$top" -f "$list" $initial "$@"
