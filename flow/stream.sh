#!/usr/bin/env bash
# ===========================================================================
# stream.sh : final DEF to GDS with the platform's layer map
# ===========================================================================
# flow/stream.sh BUILD DEF GDS
set -euo pipefail

build=$1
def=$2
gds=$3
platform=$FLOW_HOME/platforms/asap7

# The technology's LEF paths are written relative to the DEF's folder, or
# the GDS loses its vias with only a warning.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $platform/lef/fakeram_256x128.lef \
              $platform/lef/fakeregfile_128x64.lef \
  --reference-dir "$(dirname "$def")"

# The fake memories have no layout
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name=pan_mask \
  -rd in_def="$def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$gds" \
  -rd tech_file=$build/klayout.lyt \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py 2>&1 | tee $build/14_stream.log

if grep -q "^\[ERROR\]" $build/14_stream.log; then
  echo "stream.sh: errors in the merge" >&2
  exit 1
fi
