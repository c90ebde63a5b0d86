#!/bin/bash
# usage: flow/stage_stamps.sh LEVEL VARIANT [--seed]
#
# OpenROAD-flow-scripts decides by file dates, which a new checkout or a
# restored build folder both upset. Each stage's inputs are hashed here
# instead. The first stage whose hash differs from the one stored with its
# results loses its results and those of every later stage. The results of
# the stages before it are given one common date, later than any input, so
# that make takes them as they are. With --seed, the hashes of the present
# inputs are stored for results that exist and nothing is removed.
set -euo pipefail

level=$1
variant=$2
seed=${3:-}
work=build/flow/$level
stamps=$work/stamps/$variant
results=$work/results/asap7/$level/$variant

level_rtl() {
  printf '.PHONY: level_rtl\ninclude flow/%s/config.mk\nlevel_rtl:\n\t@ls $(VERILOG_FILES)\n' "$1" |
    DESIGN_CONFIG=$PWD/flow/$1/config.mk make --no-print-directory -s -f - level_rtl > "$work/rtl_files"
  if [ ! -s "$work/rtl_files" ]; then
    echo "stage_stamps: no RTL files listed for $1" >&2
    exit 1
  fi
  cat "$work/rtl_files"
}

stage_inputs() {
  case $1 in
    synth)
      # the level's own RTL, as its configuration lists it, so that a change
      # in the top's RTL does not redo the tile
      level_rtl $level
      ls flow/common/synth.tcl flow/$level/config.mk flow/flow.mk
      if [ "$level" = jtok ]; then
        ls constraints/jtok_func.sdc constraints/jtok_flow.sdc build/views/jtok_tile.lef build/views/jtok_tile_*.lib
      else
        ls constraints/jtok_tile_func.sdc constraints/jtok_tile_flow.sdc
      fi
      ;;
    floorplan)
      # the level's own scripts, less those of the later stages and those
      # that no stage runs
      ls flow/common/scan_connect.tcl flow/$level/*.tcl |
        grep -v -e grt_ -e power_sources -e eco -e sram_clock -e clock_trunk -e gate_balance -e clock_fix -e final_report \
          -e wire_resistance
      ;;
    place)
      ls flow/common/scan_stitch.tcl
      ;;
    cts)
      ls flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/jtok/clock_fix.tcl
      if [ "$level" = jtok ]; then
        ls flow/jtok/sram_clock.tcl flow/jtok/clock_trunk.tcl flow/jtok/gate_balance.tcl
      fi
      ;;
    route)
      ls flow/$level/grt_*.tcl
      if [ "$level" = jtok ]; then
        ls flow/jtok/wire_resistance.tcl
      fi
      ;;
    finish)
      ls flow/common/final_report.tcl
      if [ "$level" = jtok ]; then
        ls flow/jtok/final_report.tcl
        # the routed tile's layout is merged into the top's GDS
        ls build/flow/jtok_tile/results/asap7/jtok_tile/base/6_final.gds
      fi
      ;;
  esac
}

mkdir -p "$stamps"
number=1
changed=""
for stage in synth floorplan place cts route finish; do
  # paths relative to the checkout, so that a checkout elsewhere on the
  # same build folder keeps its results
  hash=$(stage_inputs $stage | sed "s#^$PWD/##" | sort | xargs sha1sum | sha1sum | cut -d' ' -f1)
  if [ -z "$changed" ] && [ "$hash" != "$(cat "$stamps/$stage" 2>/dev/null || true)" ]; then
    changed=$stage
    first=$number
  fi
  echo "$hash" > "$stamps/$stage"
  number=$((number + 1))
done

if [ -n "$changed" ] && [ "$seed" != --seed ]; then
  echo "stage_stamps: $level $variant inputs of $changed changed, redoing it and every later stage" >&2
  for number in $(seq "$first" 6); do
    rm -f "$results"/${number}_* "$work"/logs/asap7/$level/$variant/${number}_* \
      "$work"/reports/asap7/$level/$variant/${number}_*
  done
  if [ "$first" -le 5 ]; then
    rm -f "$results"/route.guide "$results"/output_guide.mod "$results"/updated_clks.sdc
  fi
  if [ "$first" -le 1 ]; then
    rm -f "$work"/reports/asap7/$level/$variant/synth_*
  fi
fi

# unchanged results keep one date, later than every input
if [ -d "$results" ]; then
  # Two seconds ahead, because touch sets whole seconds and an input written
  # earlier in the same second would still count as newer.
  now=$(( $(date +%s) + 2 ))
  find "$results" "$work/objects/asap7/$level/$variant" "$work/logs/asap7/$level/$variant" \
    "$work/reports/asap7/$level/$variant" -type f -exec touch -d "@$now" {} +
fi
