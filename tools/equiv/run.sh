#!/bin/sh
# One eqcheck job, with its verdict and wall time added to times.txt beside DIR
# Arguments: DIR JOB NAME [differ], where differ passes only a difference found (exit 1)
set -u
dir=$(readlink -f "$1")
job=$2
name=$3
expect=${4:-equal}
eqcheck=${EQUIV:-eqcheck}

# The checker refuses a path through a symbolic link, so it runs in the real folder.
cd "$dir" || exit 5
rm -f report.json eqcheck.log
start=$(date +%s)
$eqcheck --config "$job" > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1 | cut -c1-400)
echo "$name: exit $status after $seconds s, ${verdict:-no verdict}" | tee -a ../times.txt

if [ "$expect" = differ ]; then
    [ "$status" -eq 1 ] && exit 0
    echo "$name: the changed netlist was not caught (exit $status)"
    exit 1
fi
[ "$status" -eq 0 ] || grep -E 'diagnosis|Found difference' eqcheck.out | cut -c1-400
exit "$status"
