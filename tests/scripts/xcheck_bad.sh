#!/usr/bin/env bash
# Unknown-output check on RTL whose profile valid has no reset value

set -u
cd "$(dirname "$0")/../.."

sim=${XCHECK_SIM:?XCHECK_SIM must hold the simulator command}
work=build/own/bad_xcheck
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# Reset prof_valid to an unknown value
echo "resetting prof_valid to x in a copy of the RTL"
sed -i '0,/prof_valid <= 1.b0;/s//prof_valid <= 1'"'"'bx;/' "$work/rtl/hs_profile_acc.sv"
if cmp -s rtl/hs_profile_acc.sv "$work/rtl/hs_profile_acc.sv"; then
  echo "FAIL xcheck on a bad reset: no reset of prof_valid found to change"
  exit 1
fi

# The check must fail on it
python3 scripts/xcheck.py --sim "$sim" --rtl-dir "$work/rtl" --name bad --build "$work" > "$work/run.log" 2>&1
status=$?
tail -n 8 "$work/run.log"
if [ $status -ne 0 ] && tail -n 1 "$work/run.log" | grep -q '^FAIL'; then
  echo "PASS xcheck on a bad reset: the check failed as it must (exit $status)"
  exit 0
fi
echo "FAIL xcheck on a bad reset: the check passed an unknown prof_valid"
exit 1
