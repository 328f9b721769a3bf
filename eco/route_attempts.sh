#!/bin/sh
# The ECO's detailed route, attempt by attempt (design review, row E1):
#   route_attempts.sh ECO_BUILD ROUTE_THREADS
# The trial keeps every untouched wire (eco/route.tcl, ECO_ROUTE=incremental) and ends with status
# 4 when it leaves violations; the route within the guides (ECO_ROUTE=guides) then runs. Status 3
# asks for the same attempt again, with the net of a pin that had no access point routed anew (at
# most five tries each). route_attempt.txt says which attempt was kept.
#
# A trial that left violations is written to route_trial.txt with the content stamp of its start
# (route.hash: the ECO's placed database and the scripts) and the thread count. The route is
# repeatable at a fixed thread count, so a later run on the same start and threads reads the
# trial's outcome from there and goes straight to the route within the guides; any change of the
# database, the scripts or the threads runs the trial again.
#   route_attempts.sh --record-trial ECO_BUILD ROUTE_THREADS
# writes route_trial.txt from a trial log already in ECO_BUILD/logs, as the route does.
set -u
record_only=0
if [ "$1" = "--record-trial" ]; then
  record_only=1
  shift
fi
build=$1
threads=$2
key="$(cat "$build/route.hash") threads $threads"

# the trial's last line, when it ended with violations
trial_result() {
  grep "^eco route: incremental attempt ends with [1-9][0-9]* violations" "$build/logs/route_incremental.log" | tail -n 1
}

record_trial() {
  result=$(trial_result)
  if [ -z "$result" ]; then
    echo "eco1 route: no trial with violations in $build/logs/route_incremental.log"
    return 1
  fi
  printf '%s\n%s\n' "$key" "$result" > "$build/route_trial.txt"
  echo "eco1 route: trial outcome recorded in $build/route_trial.txt: $result"
}

if [ $record_only = 1 ]; then
  record_trial
  exit $?
fi

mkdir -p "$build/logs" "$build/reports"
rm -f "$build/route.odb" "$build/eco_no_access.txt" "$build/route_attempt.txt"
for attempt in incremental guides; do
  if [ $attempt = incremental ] && [ -f "$build/route_trial.txt" ] \
      && [ "$(head -n 1 "$build/route_trial.txt")" = "$key" ]; then
    echo "== eco1 route (incremental): kept from an earlier trial on the same start and threads"
    sed -n 2p "$build/route_trial.txt"
    continue
  fi
  for try in 1 2 3 4 5; do
    echo "== eco1 route ($attempt, try $try)"
    ECO_ROUTE=$attempt ROUTE_THREADS=$threads \
      openroad -no_init -no_splash -exit -threads "$threads" eco/route.tcl \
      > "$build/logs/route_$attempt.log" 2>&1
    status=$?
    cp "$build/logs/route_$attempt.log" "$build/logs/route_${attempt}_$try.log"
    grep "^eco route" "$build/logs/route_$attempt.log"
    if [ $status != 3 ]; then
      break
    fi
  done
  if [ $status = 0 ]; then
    echo $attempt > "$build/route_attempt.txt"
    break
  fi
  if [ $status != 4 ]; then
    tail -n 30 "$build/logs/route_$attempt.log"
    echo "eco1 route ($attempt) failed, log in $build/logs/route_$attempt.log"
    exit 1
  fi
  if [ $attempt = incremental ]; then
    record_trial || exit 1
  fi
done
test -f "$build/route.odb" || { echo "eco1 route: no attempt routed"; exit 1; }
