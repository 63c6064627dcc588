#!/bin/sh
set -e
platform=$FLOW_HOME/platforms/asap7

# The technology file names its LEFs relative to the DEF's folder; streamed
# with any other folder the GDS loses its vias, with a warning only.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$BLOCK_DIR/klayout.lyt" \
    --reference-dir "$BLOCK_DIR" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
        "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
        "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
        "$platform/lef/fakeregfile_128x64.lef" \
        "$platform/lef/fakeram7_128x64.lef" \
        $STREAM_LEFS

# The srams have no layout, so their cells stay empty. A level above a
# hardened block names the block's abstract in STREAM_LEFS and its GDS in
# STREAM_GDS.
GDS_ALLOW_EMPTY='fake.*' "$KLAYOUT" -zz \
    -rd design_name="$BLOCK" \
    -rd in_def="$BLOCK_DIR/6_final.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $STREAM_GDS" \
    -rd seal_file= \
    -rd out_file="$BLOCK_DIR/6_final.gds" \
    -rd tech_file="$BLOCK_DIR/klayout.lyt" \
    -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py"
