#!/bin/bash
# hand-off set of the block, every file from one final database
set -euo pipefail
block_dir=$1
view_dir=$2
out=$3

database=$block_dir/final.odb
sum=$(md5sum "$database" | cut -d' ' -f1)
for log in "$view_dir"/abstract.log "$view_dir"/liberty_{SS,TT,FF}.log "$view_dir"/liberty_{SS,TT,FF}_early.log; do
  if ! grep -q "^database .*final.odb md5 $sum\$" "$log"; then
    echo "FAIL $log was not written from $database (md5 $sum)"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
cp "$block_dir/final.gds" "$out/tdf.gds"
cp "$view_dir/tdf.lef" "$out/tdf.lef"
for corner in SS TT FF; do
  cp "$view_dir/tdf_$corner.lib" "$out/tdf_$corner.lib"
  cp "$view_dir/tdf_${corner}_early.lib" "$out/tdf_${corner}_early.lib"
done
cp "$block_dir/final.v" "$out/tdf.v"
cp "$block_dir/final.spef" "$out/tdf.spef"
cp "$view_dir/tdf_func.sdc" "$out/tdf_func.sdc"
cp "$view_dir/tdf_shift.sdc" "$out/tdf_shift.sdc"

{
  echo "tdf hand-off, commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl constraints flow || echo -dirty)"
  echo "database $database md5 $sum"
  echo "The GDS, netlist and SPEF were written by the stage that wrote the database, the LEF"
  echo "and the Liberty views from it, one corner a session. Each corner has a late view, for"
  echo "setup and late arrivals (read_liberty -max), and an early view with the early delays, for"
  echo "hold and early arrivals (read_liberty -min). The kit has one set of extraction"
  echo "rules, so the one SPEF serves SS, TT and FF. The banks have a LEF and no layout in the"
  echo "kit, so their cells are empty in the GDS."
  echo
  (cd "$out" && md5sum tdf.gds tdf.lef tdf_SS.lib tdf_TT.lib tdf_FF.lib tdf_SS_early.lib tdf_TT_early.lib tdf_FF_early.lib tdf.v tdf.spef tdf_func.sdc tdf_shift.sdc)
} > "$out/manifest.txt"
for file in tdf.gds tdf.lef tdf_SS.lib tdf_TT.lib tdf_FF.lib tdf_SS_early.lib tdf_TT_early.lib tdf_FF_early.lib tdf.v tdf.spef tdf_func.sdc tdf_shift.sdc; do
  test -s "$out/$file" || { echo "FAIL $out/$file is empty"; exit 1; }
done
cat "$out/manifest.txt"
