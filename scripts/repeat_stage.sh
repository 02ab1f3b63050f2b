#!/bin/bash
# One stage run again from the input that a build saved for it, in a folder of its own, with its
# saved results compared with the build's by scripts/stage_digests.sh. The build is only read.
# Exit status 1 when a digest differs, 2 when the run could not be made.
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 LEVEL STAGE BUILD WORK THREADS" >&2
  exit 2
fi
level=$1 stage=$2 build=$(realpath "$3") work=$4 threads=$5
repo=$(pwd)

# Each stage's input names in the level's folder and the names it saves
case $level/$stage in
  beam_partition/1_synth) inputs="" ;;
  precoder/1_synth) inputs="" ;;
  beam_partition/6_views) inputs="6_final.odb 6_final.spef" ;;
  */2_1_floorplan) inputs="1_synth.odb" ;;
  */2_2_pdn) inputs="2_1_floorplan.odb" ;;
  */3_1_scan) inputs="2_2_pdn.odb" ;;
  */3_2_place_global) inputs="3_1_scan.odb" ;;
  */3_3_scan_stitch) inputs="3_2_place_global.odb" ;;
  */3_4_place) inputs="3_3_scan_stitch.odb" ;;
  */4_1_cts) inputs="3_4_place.odb" ;;
  precoder/4_1_scan_order) inputs="4_1_cts.odb" ;;
  precoder/4_2_repair) inputs="4_1_scan_order.odb" ;;
  beam_partition/4_2_repair) inputs="4_1_cts.odb" ;;
  precoder/4_3_hold) inputs="4_2_repair.odb" ;;
  precoder/4_4_mirror) inputs="4_3_hold.odb" ;;
  precoder/5_1_grt) inputs="4_4_mirror.odb" ;;
  beam_partition/5_1_grt) inputs="4_2_repair.odb" ;;
  precoder/5_1_hold) inputs="5_1_grt.odb" ;;
  precoder/5_2_route) inputs="5_1_hold.odb" ;;
  beam_partition/5_2_route) inputs="5_1_grt.odb" ;;
  precoder/5_3_extract) inputs="5_2_route.odb" ;;
  precoder/5_3_eco) inputs="5_2_route.odb 5_2_route.spef" ;;
  precoder/5_4_extract) inputs="5_3_eco.odb" ;;
  precoder/5_4_vt) inputs="5_3_eco.odb 5_3_eco.spef" ;;
  precoder/6_1_fill) inputs="5_4_vt.odb" ;;
  beam_partition/6_1_fill) inputs="5_2_route.odb" ;;
  */6_final) inputs="6_1_fill.odb" ;;
  *) echo "repeat_stage: no stage $stage of $level" >&2; exit 2 ;;
esac
case $stage in
  5_3_extract) saves="5_2_route.spef" ;;
  5_4_extract) saves="5_3_eco.spef" ;;
  5_3_eco) saves="5_3_eco 5_3_eco.sdc" ;;
  6_final) saves="6_final 6_final.def 6_final.v 6_final.spef" ;;
  1_synth) saves="1_synth 1_synth.v" ;;
  6_views) saves="beam_partition.lef beam_partition_SS.lib beam_partition_TT.lib beam_partition_FF.lib" ;;
  *) saves=$stage ;;
esac

if [ -e "$work/build/$level" ]; then
  echo "repeat_stage: $work/build/$level exists: give an empty folder" >&2
  exit 2
fi
mkdir -p "$work/build/$level/logs" "$work/build/$level/reports" || exit 2
for name in flow constraints eco scripts Makefile Makefile.flow Makefile.checks Makefile.handoff Makefile.eco Makefile.repeat; do
  ln -s "$repo/$name" "$work/$name" || exit 2
done
# Synthesis writes the sources' paths into the netlist, so it gets a copy of them in place.
cp -r "$repo/rtl" "$work/rtl" || exit 2
# The top reads the partition's views: copies for synthesis, which make may date, and the
# partition's folder, only read, for the stages.
views="beam_partition.lef beam_partition_SS.lib beam_partition_TT.lib beam_partition_FF.lib"
if [ "$level/$stage" = precoder/1_synth ]; then
  mkdir -p "$work/build/beam_partition"
  for name in $views; do
    cp "$build/beam_partition/$name" "$work/build/beam_partition/$name" || exit 2
  done
elif [ "$level" = precoder ]; then
  ln -s "$build/beam_partition" "$work/build/beam_partition" || exit 2
fi
for name in $inputs; do
  test -f "$build/$level/$name" || { echo "repeat_stage: $build/$level/$name is missing" >&2; exit 2; }
  cp "$build/$level/$name" "$work/build/$level/$name" || exit 2
done

start=$(date +%s)
case $stage in
  1_synth)
    # make's own rule, with the views taken as they are
    (cd "$work" && make --no-print-directory $(for name in $views; do echo "-o build/beam_partition/$name"; done) \
      "build/$level/1_synth.odb") > "$work/build/$level/logs/$stage.log" 2>&1 ;;
  6_views)
    # One session a corner, as make partition-views runs them
    (cd "$work" && for corner in SS TT FF; do
      VIEW_CORNER=$corner openroad -no_init -threads "$threads" -exit "flow/$level/6_views.tcl" || exit 1
    done) > "$work/build/$level/logs/$stage.log" 2>&1 ;;
  *)
    (cd "$work" && openroad -no_init -threads "$threads" -exit "flow/$level/$stage.tcl") \
      > "$work/build/$level/logs/$stage.log" 2>&1 ;;
esac
status=$?
echo "repeat_stage: $level $stage on $threads threads ran $(( $(date +%s) - start )) s, exit $status"
if [ $status -ne 0 ]; then
  tail -5 "$work/build/$level/logs/$stage.log"
  exit 2
fi

"$repo/scripts/stage_digests.sh" "$work/build/$level" "$work/digests/run" $saves > /dev/null || exit 2
"$repo/scripts/stage_digests.sh" "$build/$level" "$work/digests/build" $saves > /dev/null || exit 2
if diff "$work/digests/build/digests.txt" "$work/digests/run/digests.txt" > "$work/digests/diff.txt"; then
  echo "repeat_stage: $level $stage repeats: every digest equals the build's"
  exit 0
fi
echo "repeat_stage: $level $stage differs from the build (< build, > this run):"
cat "$work/digests/diff.txt"
for name in $saves; do
  for part in cells nets wires; do
    if [ -f "$work/digests/run/$name/$part.txt" ] && \
        ! cmp -s "$work/digests/build/$name/$part.txt" "$work/digests/run/$name/$part.txt"; then
      echo "first $part lines that differ in $name:"
      diff "$work/digests/build/$name/$part.txt" "$work/digests/run/$name/$part.txt" | head -6 | cut -c1-200
    fi
  done
done
exit 1
