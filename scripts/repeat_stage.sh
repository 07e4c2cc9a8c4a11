#!/usr/bin/env bash
# Runs one flow stage twice from the same input files, side by side, and compares the two runs step by step.
#   scripts/repeat_stage.sh STAGE_SCRIPT OUTPUT_ODB OUT_DIR INPUT_FILE...
# STAGE_SCRIPT is a stage of flow/ (flow/global_route.tcl), OUTPUT_ODB the database that it writes (12_groute.odb),
# INPUT_FILE the files that it reads from its build folder (build/flow/11_cts.odb). Each run gets OUT_DIR/run1 or
# run2 as its build folder and writes checkpoints there (flow/stage_report.tcl, stage_checkpoint); the output
# database is written out as DEF too. THREADS (default 8) is the thread count of both runs.
# With MIRROR_FROM set (11_legal.odb), each run then mirrors that database into OUTPUT_ODB by flow/mirror.tcl in a
# process of its own, as the flow's recipe does.
# The exit status is that of scripts/compare_checkpoints.py: 0 only when both runs ended and every checkpoint and
# the output are equal.
set -u
if [ $# -lt 4 ]; then
  echo "usage: $0 STAGE_SCRIPT OUTPUT_ODB OUT_DIR INPUT_FILE..." >&2
  exit 2
fi
script=$1 output=$2 out=$3
shift 3
threads=${THREADS:-8}
# the command that starts openroad, as the flow starts it
launch=${OPENROAD_LAUNCH:-openroad}
sdc=${FLOW_SDC:-constraints/func.sdc}
rm -rf "$out"
for run in run1 run2; do
  mkdir -p "$out/$run/checkpoints"
  for input in "$@"; do
    cp -p "$input" "$out/$run/" || exit 1
  done
done
mirror=${MIRROR_FROM:-}
for run in run1 run2; do
  (
    env FLOW_BUILD="$out/$run" FLOW_SDC="$sdc" FLOW_CHECKPOINTS="$out/$run/checkpoints" \
      $launch -exit -no_init -no_splash -threads "$threads" "$script" > "$out/$run/stage.log" 2>&1 || exit 1
    if [ -n "$mirror" ]; then
      env MIRROR_IN="$out/$run/$mirror" MIRROR_OUT="$out/$run/$output" \
        $launch -exit -no_init -no_splash -threads "$threads" flow/mirror.tcl > "$out/$run/mirror.log" 2>&1 || exit 1
    fi
  ) &
done
status=0
for job in $(jobs -p); do
  wait "$job" || status=1
done
if [ $status -ne 0 ]; then
  echo "FAIL a run of $script stopped; see $out/run*/stage.log"
  exit 1
fi
for run in run1 run2; do
  if [ ! -f "$out/$run/$output" ]; then
    echo "FAIL $out/$run/$output was not written"
    exit 1
  fi
  env DEF_ODB="$out/$run/$output" DEF_OUT="$out/$run/checkpoints/99_output.def" \
    openroad -exit -no_init -no_splash -threads 1 scripts/write_def.tcl > "$out/$run/write_def.log" 2>&1 || {
      echo "FAIL writing the DEF of $out/$run/$output"; exit 1; }
done
if cmp -s "$out/run1/$output" "$out/run2/$output"; then
  echo "the two $output files are equal byte for byte"
else
  echo "the two $output files differ as bytes"
fi
python3 scripts/compare_checkpoints.py "$out/run1/checkpoints" "$out/run2/checkpoints"
