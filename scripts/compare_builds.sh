#!/usr/bin/env bash
# Compares two builds of one commit, file by file, in the order the flow makes them.
#   scripts/compare_builds.sh BUILD_A BUILD_B [OUT_DIR]
# BUILD_A and BUILD_B are build folders (build/ of two clones). Each file of the list that exists in either build is
# compared as bytes. Two kinds hold the time they were written: a SPEF in its *DATE line, which is left out of the
# comparison, and a GDS in its headers, so two GDS files that differ as bytes are compared by KLayout's strmcmp,
# shape by shape. A database that differs is written out as DEF into OUT_DIR (default build/compare) and compared by
# scripts/compare_checkpoints.py. Logs and reports are not compared, since they hold times and paths. The exit
# status is 0 only when every listed file that exists in one build exists in the other and is equal.
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 BUILD_A BUILD_B [OUT_DIR]" >&2
  exit 2
fi
a=$1 b=$2 out=${3:-build/compare}
mkdir -p "$(dirname "$out")"
launch=${OPENROAD_LAUNCH:-openroad}
files="flow/synth/attn_tile.v flow/2_floorplan.odb flow/3_macros.odb flow/4_pins.odb flow/5_grid.odb flow/6_taps.odb
flow/7_scan.odb flow/8_global.odb flow/9_stitched.odb flow/scan_chains_placed.txt flow/9_spares.odb flow/spare_clusters.txt
flow/10_legal.odb flow/10_placed.odb
flow/11_tree.odb flow/11_restitched.odb flow/scan_chains.txt flow/11_legal.odb flow/11_cts.odb flow/12_groute.odb flow/13_route.odb flow/13_route.spef flow/14_eco.odb
flow/15_final.odb flow/final/attn_tile.def flow/final/attn_tile.v flow/final/attn_tile.spef flow/final/attn_tile.gds
views/attn_tile.gds views/attn_tile.lef views/attn_tile.v views/attn_tile_SS_late.lib views/attn_tile_SS_early.lib
views/attn_tile_FF_late.lib views/attn_tile_FF_early.lib
views/attn_tile_SS.spef views/attn_tile_FF.spef"
status=0
compared=0
for file in $files; do
  if [ ! -e "$a/$file" ] && [ ! -e "$b/$file" ]; then
    continue
  fi
  if [ ! -e "$a/$file" ] || [ ! -e "$b/$file" ]; then
    echo "FAIL $file: in one build only"
    status=1
    continue
  fi
  compared=$((compared + 1))
  if cmp -s "$a/$file" "$b/$file"; then
    echo "EQUAL $file"
    continue
  fi
  case $file in
    *.spef)
      if cmp -s <(grep -v '^\*DATE ' "$a/$file") <(grep -v '^\*DATE ' "$b/$file"); then
        echo "EQUAL $file (but its *DATE line)"
        continue
      fi
      ;;
    *.gds)
      if strmcmp "$a/$file" "$b/$file" > "$out-strmcmp.log" 2>&1; then
        echo "EQUAL $file (shape by shape, strmcmp)"
        continue
      fi
      ;;
  esac
  status=1
  echo "DIFFER $file"
  case $file in
    *.odb)
      name=$(basename "$file" .odb)
      for side in a b; do
        mkdir -p "$out/$side"
        src=$a
        [ $side = b ] && src=$b
        env DEF_ODB="$src/$file" DEF_OUT="$out/$side/$name.def" $launch -exit -no_init -no_splash -threads 1 \
          scripts/write_def.tcl > "$out/$side/$name.log" 2>&1 || echo "FAIL writing the DEF of $src/$file"
      done
      python3 scripts/compare_checkpoints.py "$out/a" "$out/b" | grep -v "^EQUAL"
      rm -f "$out/a/$name.def" "$out/b/$name.def"
      ;;
  esac
done
if [ $compared -eq 0 ]; then
  echo "FAIL no files to compare"
  status=1
fi
echo "$compared files compared"
[ $status -eq 0 ] && echo "BUILDS EQUAL" || echo "BUILDS DIFFER"
exit $status
