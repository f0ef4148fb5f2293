#!/bin/sh
# Regenerate the out-of-context wrappers
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
PORTS=${PORTS:-build/flow/ooc/ports}
mkdir -p "$PORTS"

LIBRARY=$(tr '\n' ' ' < rtl/lib/ecp5.f)
SOURCES=$(tr '\n' ' ' < rtl/rtl.f)

# Take the disparity levels of the release
ND=$(sed -n 's/^`define DETECTOR_ND  *\([0-9][0-9]*\).*/\1/p' rtl/top/release.vh)
[ -n "$ND" ] || { echo "generate: no DETECTOR_ND in rtl/top/release.vh"; exit 1; }
echo "generate: $ND disparity levels"

# Read the port list of each unit, at the release levels where it has them
port_list() {
    echo "generate: ports of $1"
    levels=""
    [ "${2:-}" = levels ] && levels="-chparam ND $ND"
    yosys -q -p "read_verilog $LIBRARY $SOURCES" -p "hierarchy -top $1 $levels" -p proc \
        -p "select $1" -p "write_json -selected $PORTS/$1.json" > "$PORTS/$1.log" 2>&1 \
        || { echo "generate: yosys failed on $1, see $PORTS/$1.log"; exit 1; }
}

for unit in window_clf pyramid rectify det_merge core_input; do
    port_list $unit
    python3 flow/ooc_wrap.py "$PORTS/$unit.json" --top $unit --clock clk --output flow/ooc/${unit}_ooc.v
done

for unit in stereo_match ground_plane; do
    port_list $unit levels
    python3 flow/ooc_wrap.py "$PORTS/$unit.json" --top $unit --clock clk_half \
        --include release.vh --parameter 'ND=`DETECTOR_ND' --output flow/ooc/${unit}_ooc.v
done

# The link data comes from the LVDS pads, so it stays unregistered
port_list sensor_rx
python3 flow/ooc_wrap.py "$PORTS/sensor_rx.json" --top sensor_rx --clock link_clk \
    --pass link_data --pass clk_cap --pass clk_sen \
    --domain clk_sdram=rst_sdram_n,entry,entry_valid,entry_pop \
    --output flow/ooc/sensor_rx_ooc.v
