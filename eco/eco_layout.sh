#!/usr/bin/env bash
# Carries an edit list into a routed database (doc/eco.rst, Building an ECO): edits and placement, routing of the
# changed nets in a session that holds every other wire, the splice of their wiring into the placed DEF, rule
# checks against the layout before the change, corner passes, and the database with every other wire kept.
# Environment: ECO_BUILD (work folder), ECO_START (database to change), ECO_EDITS (edit list), ECO_BEFORE
# (routed database without the change, for the rule checks), OPENROAD, PYTHON, TECH_LEF, ECO_ROUTE_ROUNDS,
# ECO_ROUTE_ITERATIONS and ECO_CORNER_PASSES.
set -u
B=$ECO_BUILD
mkdir -p "$B/logs" "$B/reports"
rm -f "$B/eco_extra_nets.txt" "$B/eco_checked" "$B/5_3_eco.def" "$B/5_3_eco_spliced.def" "$B/5_3_eco.odb"

echo "eco layout: $B/logs/eco_change.log"
/usr/bin/time -f "eco_change %e s %M KB" -o "$B/logs/times.txt" env FLOW_BUILD="$B" ECO_START="$ECO_START" \
  ECO_EDITS="$ECO_EDITS" $OPENROAD eco/eco_change.tcl > "$B/logs/eco_change.log" 2>&1 \
  || { tail -30 "$B/logs/eco_change.log"; exit 1; }
grep "FLW-009[5789]\|FLW-0050" "$B/logs/eco_change.log"
touch "$B/eco_extra_nets.txt"

# rule checks of the spliced layout and of the layout before the change, over the box of the rerouted wires
check_both() {
  local tag=$1 database
  rm -f "$B/eco_check_box.txt"
  for database in "$B/5_3_eco.def:eco" "$ECO_BEFORE:released"; do
    env FLOW_BUILD="$B" ECO_CHECK_DB="${database%:*}" ECO_CHECK_BOX="$B/eco_check_box.txt" \
      ECO_REROUTED="$B/eco_rerouted.txt" ECO_CHECK_REPORT="$B/reports/eco_check_${database#*:}.rpt" \
      $OPENROAD eco/eco_check.tcl > "$B/logs/eco_check_${database#*:}_$tag.log" 2>&1 \
      || { tail -20 "$B/logs/eco_check_${database#*:}_$tag.log"; return 1; }
  done
}

for round in $(seq "$ECO_ROUTE_ROUNDS"); do
  echo "eco route, round $round: $B/logs/eco_route_$round.log"
  /usr/bin/time -f "eco_route_$round %e s %M KB" -a -o "$B/logs/times.txt" env FLOW_BUILD="$B" \
    ECO_PLACED_DEF="$B/5_3_eco_placed.def" ECO_NETS="$B/eco_nets.txt" ECO_EXTRA_NETS="$B/eco_extra_nets.txt" \
    ECO_CELLS="$B/eco_cells.txt" $OPENROAD eco/eco_route.tcl > "$B/logs/eco_route_$round.log" 2>&1 \
    || { tail -30 "$B/logs/eco_route_$round.log"; exit 1; }
  grep "FLW-010[056]" "$B/logs/eco_route_$round.log" | cut -c1-160
  if ! grep -q "FLW-0105\] 0 violations" "$B/logs/eco_route_$round.log"; then
    if [ ! -s "$B/eco_route_offenders.txt" ]; then echo "violations remain on no held net"; exit 1; fi
    cat "$B/eco_route_offenders.txt" >> "$B/eco_extra_nets.txt"
    continue
  fi
  cat "$B/eco_extra_nets.txt" "$B/eco_route_released.txt" | sed '/^$/d' > "$B/eco_released.txt"
  cat "$B/eco_nets.txt" "$B/eco_released.txt" > "$B/eco_rerouted.txt"
  $PYTHON eco/eco_splice.py --placed "$B/5_3_eco_placed.def" --routed "$B/eco_scratch_routed.def" \
    --nets "$B/eco_rerouted.txt" --out "$B/5_3_eco.def" || exit 1
  check_both "$round" || exit 1
  $PYTHON eco/eco_offenders.py --report "$B/reports/eco_check_eco.rpt" --released "$B/reports/eco_check_released.rpt" \
    --rerouted "$B/eco_rerouted.txt" --out "$B/eco_check_offenders.txt" || exit 1
  if [ ! -s "$B/eco_check_offenders.txt" ]; then touch "$B/eco_checked"; break; fi
  cat "$B/eco_check_offenders.txt" >> "$B/eco_extra_nets.txt"
done
test -f "$B/5_3_eco.def" || { echo "no round of $ECO_ROUTE_ROUNDS routed the nets without violations"; exit 1; }
test -f "$B/eco_checked" || cp "$B/5_3_eco.def" "$B/5_3_eco_spliced.def"

# corner faults that the rounds leave: rerouted line ends lengthened past held ones (eco/eco_corners.py)
for pass in $(seq "$ECO_CORNER_PASSES"); do
  test -f "$B/eco_checked" && break
  echo "eco corners, pass $pass: $B/logs/eco_corners_$pass.log"
  $PYTHON eco/eco_corners.py --def "$B/5_3_eco.def" --report "$B/reports/eco_check_eco.rpt" \
    --released "$B/reports/eco_check_released.rpt" --rerouted "$B/eco_rerouted.txt" \
    --lef "$TECH_LEF" --out "$B/5_3_eco_corners.def" > "$B/logs/eco_corners_$pass.log" 2>&1 \
    || { tail -20 "$B/logs/eco_corners_$pass.log"; exit 1; }
  tail -1 "$B/logs/eco_corners_$pass.log"
  if grep -q "^0 line ends" "$B/logs/eco_corners_$pass.log"; then rm "$B/5_3_eco_corners.def"; break; fi
  mv "$B/5_3_eco_corners.def" "$B/5_3_eco.def"
  env FLOW_BUILD="$B" ECO_CHECK_DB="$B/5_3_eco.def" ECO_CHECK_BOX="$B/eco_check_box.txt" \
    ECO_REROUTED="$B/eco_rerouted.txt" ECO_CHECK_REPORT="$B/reports/eco_check_eco.rpt" \
    $OPENROAD eco/eco_check.tcl > "$B/logs/eco_check_eco_corners_$pass.log" 2>&1 \
    || { tail -20 "$B/logs/eco_check_eco_corners_$pass.log"; exit 1; }
  $PYTHON eco/eco_offenders.py --report "$B/reports/eco_check_eco.rpt" --released "$B/reports/eco_check_released.rpt" \
    --rerouted "$B/eco_rerouted.txt" --out "$B/eco_check_offenders.txt" --listing "$B/reports/eco_check_new.txt" || exit 1
  if [ ! -s "$B/eco_check_offenders.txt" ]; then touch "$B/eco_checked"; fi
done
test -f "$B/eco_checked" || echo "warning: after $ECO_ROUTE_ROUNDS rounds and $ECO_CORNER_PASSES corner passes the" \
  "rule check still finds $(wc -l < "$B/eco_check_offenders.txt") held nets in new violations" \
  "($B/reports/eco_check_eco.rpt), which sign-off judges"
echo "$(wc -l < "$B/eco_rerouted.txt") nets rerouted: $B/eco_rerouted.txt"
/usr/bin/time -f "eco_finish %e s %M KB" -a -o "$B/logs/times.txt" env FLOW_BUILD="$B" \
  ECO_ROUTED_DEF="$B/5_3_eco.def" ECO_WIRES_BEFORE="$B/eco_wires_before.txt" ECO_EXTRA_NETS="$B/eco_released.txt" \
  $OPENROAD eco/eco_finish.tcl > "$B/logs/eco_finish.log" 2>&1 || { tail -30 "$B/logs/eco_finish.log"; exit 1; }
grep "FLW-010[23]" "$B/logs/eco_finish.log"
cat "$B/logs/times.txt"
