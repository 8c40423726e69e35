#!/bin/bash
# Streams the final DEF with the cells' GDS, and with the GDS of each hard
# block named in BLOCK_GDS, into LEVEL_DIR/final.gds.
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
design=$LEVEL
out=$LEVEL_DIR

# TECHNOLOGY
# The LEF paths in the layer technology count from the DEF's folder, so the
# technology file is generated beside the DEF.
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for lef in $MACRO_LEFS; do
  lefs="$lefs $lef"
done
${PYTHON_EXE:-python3} $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $out/klayout.lyt \
  --lef-files $lefs --reference-dir $out

# MERGE
gds_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
for gds in ${BLOCK_GDS:-}; do
  gds_files="$gds_files $gds"
done
rm -f $out/final.gds
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$design -rd in_def=$out/final.def -rd in_files="$gds_files" \
  -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py
test -s $out/final.gds
