#!/bin/sh
# ECO stage: rounds of repair on the routed database, each an OpenROAD
# session of its own (flow/eco.tcl), until a round finds nothing to repair
# or changes nothing, at most ECO_ROUNDS of them. A round reads the database,
# parasitics and router report that the round before it wrote, and writes
# FLOW_DIR/5_eco_N.odb, .spef, _drc.rpt and .status ('clean', 'stuck' or
# 'repaired'). The last round's database and parasitics become 5_eco.odb and
# 5_eco.spef.
# usage: FLOW_DIR=... OPENROAD_RUN='openroad -exit ...' [ECO_SKIP=1] [ECO_ROUNDS=3] sh flow/eco.sh
set -eu

: "${FLOW_DIR:?}" "${OPENROAD_RUN:?}"
rounds=${ECO_ROUNDS:-3}

if [ "${ECO_SKIP:-0}" = 1 ]; then
  echo "eco: skipped (ECO_SKIP=1), the routed database is copied with its violations"
  cp "$FLOW_DIR/5_route.odb" "$FLOW_DIR/5_eco.odb"
  cp "$FLOW_DIR/5_route.spef" "$FLOW_DIR/5_eco.spef"
  exit 0
fi

rm -f "$FLOW_DIR"/5_eco_*.odb "$FLOW_DIR"/5_eco_*.spef "$FLOW_DIR"/5_eco_*_drc.rpt "$FLOW_DIR"/5_eco_*.status
input=$FLOW_DIR/5_route
report=$FLOW_DIR/5_route_drc.rpt
round=1
while :; do
  output=$FLOW_DIR/5_eco_$round
  echo "eco: round $round from $(basename "$input").odb"
  env ECO_IN="$input" ECO_IN_DRC="$report" ECO_OUT="$output" ECO_ROUND="$round" $OPENROAD_RUN flow/eco.tcl
  for file in "$output.odb" "$output.spef" "$output.status"; do
    if [ ! -f "$file" ]; then
      echo "eco: round $round wrote no $file" >&2
      exit 1
    fi
  done
  status=$(cat "$output.status")
  echo "eco: round $round $status"
  input=$output
  if [ -f "$output"_drc.rpt ]; then
    report=$output"_drc.rpt"
  fi
  if [ "$status" != repaired ] || [ "$round" -ge "$rounds" ]; then
    break
  fi
  round=$((round + 1))
done
cp "$input.odb" "$FLOW_DIR/5_eco.odb"
cp "$input.spef" "$FLOW_DIR/5_eco.spef"
echo "eco: 5_eco.odb from round $round ($status)"
