#!/bin/bash
# Runs an ECO round's detailed route until it passes, at most four times. A run that stops on DRT-1231 adds
# the pins it names to the round's pin list, which the next run reads. A round with nothing to repair keeps
# its input's routing.
set -u
results=$FLOW_RESULTS
output=$FLOW_ECO_TO
rm -f $results/${output}_pins.txt $results/$output.odb
if [ -f $results/${output}_clean ]; then
  cp $results/${output}_grt.odb $results/$output.odb
  exit 0
fi
for attempt in 1 2 3 4; do
  log=$results/${output}_route.log
  if ${OPENROAD:-openroad} -no_init -no_splash -log $log -exit flow/eco_route.tcl && [ -f $results/$output.odb ]; then
    exit 0
  fi
  rm -f $results/$output.odb
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $log)
  if [ -z "$pins" ]; then
    echo "eco route: attempt $attempt failed without DRT-1231, see $log" >&2
    exit 1
  fi
  echo "eco route: attempt $attempt stopped on $(echo "$pins" | wc -l) pins without access" >&2
  cp $log $results/${output}_route_$attempt.log
  echo "$pins" >> $results/${output}_pins.txt
done
echo "eco route: no clean route after four attempts" >&2
exit 1
