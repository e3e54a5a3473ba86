#!/usr/bin/env bash
# Steps of the full run behind make signoff. The top is placed and routed
# beside the lane's routing, the lane's sign-off runs beside the top's ECO
# rounds, and the own checks beside the top's sign-off. Every step is
# timed, and the run ends with one line per step and the sign-off results.
set -u
cd "$(dirname "$0")/.."

RUN=build/full_run
mkdir -p $RUN
rm -f $RUN/steps.txt
RECORD=${RECORD:-}
record_flag=()
[ -n "$RECORD" ] && record_flag=(--record)
# RELEASE=1 runs both levels again under the release bars, under which an
# open item fails, once the recorded runs have written runs/signoff.csv (a
# release run compares its figures with the record and cannot write it).
RELEASE=${RELEASE:-}
start_all=$SECONDS
date -u +"start %Y-%m-%d %H:%M:%S UTC" > $RUN/time.txt

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $* ($(date -u +%H:%M:%S))"
  if "$@" > $RUN/$name.log 2>&1; then
    echo "$name pass $((SECONDS - start)) s" >> $RUN/steps.txt
    echo "   $name pass ($((SECONDS - start)) s)"
  else
    echo "$name FAIL $((SECONDS - start)) s" >> $RUN/steps.txt
    echo "   $name FAIL ($((SECONDS - start)) s)"
    tail -n 20 $RUN/$name.log | sed 's/^/   | /'
    return 1
  fi
}

# LANE TO ITS CLOCK TREE AND TOP SYNTHESIS
step synth-top make synth-top &
top_synth=$!
step lane-plan make lane-plan-views || { wait; exit 1; }
wait $top_synth || exit 1

# LANE ROUTING BESIDE THE TOP'S PLACEMENT AND ROUTING
step lane-flow make lane-handoff &
lane_flow=$!
step top-route make top-drt || { wait; exit 1; }
wait $lane_flow || exit 1

# TOP ECO ROUNDS BESIDE THE LANE'S SIGN-OFF
step signoff-lane signoff run signoff/mud_lane.toml -j 8 "${record_flag[@]}" --out build/signoff/mud_lane &
lane_signoff=$!
step top-flow make top-final top-handoff || { wait; exit 1; }

# TOP SIGN-OFF BESIDE THE RESET-CROSSING ECO AND THE OWN CHECKS
# The top's levels check reads the lane's finished run under build/signoff,
# so the top's sign-off starts once the lane's has ended. The ECO starts
# from the top's final database and has a sign-off of its own.
wait $lane_signoff
step signoff-mud signoff run signoff/mud.toml -j 8 "${record_flag[@]}" --out build/signoff/mud &
top_signoff=$!
(
  step eco-flow make eco-final || exit 1
  step signoff-eco signoff run signoff/mud_eco.toml -j 8 "${record_flag[@]}" --out build/signoff/mud_eco
) &
eco=$!
(
  for check in reset-x scan-shift scan-shift-top flat-timing margin-table rc-fit idle-power; do
    step $check make $check
    step $check-fault make $check-fault
  done
) &
own_checks=$!
wait $top_signoff

# RELEASE, BESIDE THE OWN CHECKS THAT ARE STILL RUNNING
if [ -n "$RELEASE" ]; then
  step release-lane signoff run signoff/mud_lane.toml -j 4 --release --out build/signoff/mud_lane_release &
  release_lane=$!
  step release-mud signoff run signoff/mud.toml -j 6 --release --out build/signoff/mud_release
  wait $release_lane
fi
wait $eco
# The ECO's own checks, on its RTL, netlist and extraction
(
  for check in reset-x crossing-x scan-shift-top flat-timing idle-power; do
    step eco-$check make eco-check CHECK=$check
    step eco-$check-fault make eco-check CHECK=$check-fault
  done
) &
eco_checks=$!
wait $own_checks
wait $eco_checks

# SUMMARY
echo "wall time $((SECONDS - start_all)) s" >> $RUN/time.txt
date -u +"end %Y-%m-%d %H:%M:%S UTC" >> $RUN/time.txt
for run in lane mud eco; do
  grep -h "^SIGNOFF" $RUN/signoff-$run.log | tail -n 1 | sed "s/^/$run: /"
done | tee $RUN/signoff.txt
cat $RUN/steps.txt $RUN/time.txt
! grep -q " FAIL " $RUN/steps.txt
