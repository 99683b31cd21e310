#!/bin/sh
# ----------------------------------------------------------------------------
# cell_models.sh  Run-time cell models for every threshold
# ----------------------------------------------------------------------------

# The kit ships behavioural models of the RVT cells only. The LVT and SLVT
# cells share their function, so each copy only renames the suffix.

set -eu

model_dir=${1:?usage: cell_models.sh OUT_DIR [KIT_MODEL_DIR]}
kit_dir=${2:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

kit_files="
asap7sc7p5t_AO_RVT_TT_201020.v
asap7sc7p5t_INVBUF_RVT_TT_201020.v
asap7sc7p5t_OA_RVT_TT_201020.v
asap7sc7p5t_SEQ_RVT_TT_220101.v
asap7sc7p5t_SIMPLE_RVT_TT_201020.v
"

for name in $kit_files; do
  if [ ! -f "$kit_dir/$name" ]; then
    echo "cell_models: missing $kit_dir/$name" >&2
    exit 1
  fi
done

mkdir -p "$model_dir"

# One file a threshold
for suffix in R L SL; do
  target="$model_dir/cells_$suffix.v"
  : > "$target.new"
  for name in $kit_files; do
    sed "s/_ASAP7_75t_R\([^A-Za-z0-9_]\)/_ASAP7_75t_$suffix\1/g" "$kit_dir/$name" >> "$target.new"
  done
  mv "$target.new" "$target"
done

echo "cell_models: $model_dir/cells_R.v cells_L.v cells_SL.v"
