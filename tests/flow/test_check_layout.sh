#!/usr/bin/env bash
# Usage: bash tests/flow/test_check_layout.sh
# SLICE_DB, CACHE_DB and TOP_DB name other source databases (default build/LEVEL/3_place.odb).
set -u
cd "$(dirname "$0")/../.."

stage=${CHECK_STAGE:-3_place}
slice_db=${SLICE_DB:-build/psu_slice/$stage.odb}
cache_db=${CACHE_DB:-build/psu_cache/$stage.odb}
top_db=${TOP_DB:-build/psu_top/$stage.odb}
work=build/checks
openroad=${OPENROAD:-openroad}
failures=0
mkdir -p $work

# The level folders are rebuilt while other runs work, so every source is
# copied first and only the copies are read.
for pair in "psu_slice $slice_db" "psu_cache $cache_db" "psu_top $top_db"; do
  set -- $pair
  if [ ! -f "$2" ]; then
    echo "FAIL  no source database $2 for $1"
    exit 1
  fi
  cp "$2" $work/$1.odb
done

cat > $work/spoil.py <<'EOF'
import math
import sys

sys.path.insert(0, "flow/py")

import odb

from odbfile import dbu, load, save

action, source, target = sys.argv[1:4]
design = load(source)
block = design.getBlock()
database = block.getDataBase()

if action == "slvt":
    cells = sorted((inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
                    and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))),
                   key=lambda inst: inst.getName())
    needed = math.ceil(0.26 * len(cells))
    count = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        if count >= needed:
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        master = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if master is not None and inst.swapMaster(master):
            count += 1
    print(f"spoil: {count} of {len(cells)} cells are SLVT")

elif action == "pin":
    bterm = block.findBTerm("view_data[5]")
    pin = list(bterm.getBPins())[0]
    box = list(pin.getBoxes())[0]
    layer = box.getTechLayer()
    x0, x1, height = box.xMin(), box.xMax(), box.getDY()
    top = block.getDieArea().yMax()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x0, top - height, x1, top)
    pin.setPlacementStatus("FIRM")
    print("spoil: view_data[5] moved to the north edge")

elif action == "order":
    boxes = []
    for name in ("view_data[1]", "view_data[2]"):
        pin = list(block.findBTerm(name).getBPins())[0]
        box = list(pin.getBoxes())[0]
        boxes.append((pin, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        odb.dbBPin_destroy(pin)
    for name, (_, layer, *corners) in zip(("view_data[2]", "view_data[1]"), boxes):
        pin = odb.dbBPin_create(block.findBTerm(name))
        odb.dbBox_create(pin, layer, *corners)
        pin.setPlacementStatus("FIRM")
    print("spoil: view_data[1] and view_data[2] swapped")

elif action == "channel":
    inst = block.findInst("u_cache")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + dbu(block, 4.32), y)
    inst.setPlacementStatus("FIRM")
    print("spoil: u_cache moved 4.32 um east")

elif action == "outline":
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + int(die.dx() * 1.2), die.yMax()))
    print("spoil: die 20% wider")

save(design, target)
EOF

check() {
  # check NAME DATABASE SETTINGS EXPECTED [PATTERN]: EXPECTED is pass, or the one check that must fail
  local name=$1 database=$2 settings=$3 expected=$4 pattern=${5:-}
  local log=$work/$name.log
  timeout 120 $openroad -python -exit scripts/check_layout.py $database $settings > $log 2>&1
  local status=$?
  local failed
  failed=$(grep -E "^FAIL" $log | awk '{print $2}' | tr '\n' ' ' | sed 's/ $//')
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && [ -z "$failed" ] && grep -q "^all 6 checks passed" $log; then
      echo "ok    $name passes"
    else
      echo "FAIL  $name: exit $status, failed checks '$failed' (see $log)"
      failures=$((failures + 1))
    fi
    return
  fi
  if [ $status -eq 1 ] && [ "$failed" = "$expected" ] && grep -E "^FAIL  $expected " $log | grep -q -- "$pattern"; then
    echo "ok    $name exits 1: $(grep -E "^FAIL" $log | cut -c1-150)"
  else
    echo "FAIL  $name: exit $status, failed checks '$failed', expected only '$expected' with '$pattern' (see $log)"
    failures=$((failures + 1))
  fi
}

spoil() {
  $openroad -python -exit $work/spoil.py $1 $work/$2.odb $work/$2_$1.odb > $work/spoil_$1.log 2>&1 \
    || { echo "FAIL  spoiling $2 ($1) did not run (see $work/spoil_$1.log)"; exit 1; }
}

# unspoiled copies
check psu_slice $work/psu_slice.odb flow/settings/psu_slice.mk pass
check psu_cache $work/psu_cache.odb flow/settings/psu_cache.mk pass
check psu_top $work/psu_top.odb flow/settings/psu_top.mk pass

# one fault each
spoil slvt psu_slice
check slvt $work/psu_slice_slvt.odb flow/settings/psu_slice.mk slvt "cells), limit 25%"
spoil pin psu_slice
check pin $work/psu_slice_pin.odb flow/settings/psu_slice.mk pins "view_data\[5\] is on the north edge, not south"
spoil order psu_slice
check order $work/psu_slice_order.odb flow/settings/psu_slice.mk pins "not after view_data\[1\]"
spoil channel psu_top
check channel $work/psu_top_channel.odb flow/settings/psu_top.mk channels "widest 16.2"
spoil outline psu_cache
check outline $work/psu_cache_outline.odb flow/settings/psu_cache.mk aspect "width over height 1.199"

# a limit that is not set cannot be measured
grep -v "^UTILIZATION_MAX" flow/settings/psu_slice.mk > $work/no_limit.mk
check no-limit $work/psu_slice.odb $work/no_limit.mk utilization "UTILIZATION_MAX is not set"

if [ $failures -ne 0 ]; then
  echo "$failures cases failed"
  exit 1
fi
echo "all 9 cases passed"
