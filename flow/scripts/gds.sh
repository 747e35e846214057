#!/usr/bin/env bash
# Streams a level's final DEF to GDS with the cells' layouts merged in.
# The SRAM macros have no layout in the kit, so their cells stay empty.
set -euo pipefail
level=$1
shift
build=build/$level
platform=$FLOW_HOME/platforms/asap7
mkdir -p $build/klayout
cp $platform/lef/asap7_tech_1x_201209.lef $build/klayout/tech.lef
lefs="$build/klayout/tech.lef $(ls $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef) $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $*"
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $build/klayout/klayout.lyt \
    --lef-files $lefs \
    --reference-dir $build
gds_files="$(ls $platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds)"
if [ "$level" = chasm_asrc ]; then
    gds_files="$gds_files build/asrc_lane/6_final.gds"
fi
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$level \
    -rd in_def=$build/6_final.def \
    -rd in_files="$gds_files" \
    -rd seal_file="" \
    -rd out_file=$build/6_final.gds \
    -rd tech_file=$build/klayout/klayout.lyt \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
