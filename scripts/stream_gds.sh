#!/usr/bin/env bash
# GDS of a routed level: its final DEF merged with the cells' layouts by KLayout
set -euo pipefail

level=$1
results=$2
work=$3
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$work"

# Technology file with the kit's LEFs
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" --reference-dir "$results" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef

# Merge
klayout -zz -rd design_name="$level" -rd in_def="$results/6_final.def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds)" -rd seal_file="" \
  -rd out_file="$work/merged.gds" -rd tech_file="$work/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

# Pins
klayout -zz -rd gds="$work/merged.gds" -r scripts/pin_shapes.py
cp "$work/merged.gds" "$results/6_final.gds"
