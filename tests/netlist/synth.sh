#!/usr/bin/env bash
# Gate-level netlist of detector_top for simulation
set -eu

REPO=$(cd "$(dirname "$0")/../.." && pwd)
ROOT=${NETLIST_SOURCE:-$REPO}
OUT=${NETLIST_BUILD:-$ROOT/build/netlist}
mkdir -p "$OUT"
cd "$ROOT"

# Take the release settings that the board top passes down
release_value() {
    value=$(sed -n "s/^\`define $1  *\([0-9][0-9]*\).*/\1/p" rtl/top/release.vh)
    [ -n "$value" ] || { echo "synth: no $1 in rtl/top/release.vh" >&2; exit 1; }
    echo "$value"
}
nd=$(release_value DETECTOR_ND)
major=$(release_value DETECTOR_RELEASE_MAJOR)
minor=$(release_value DETECTOR_RELEASE_MINOR)

# Synthesize as the flow does, with detector_top as the top
echo "synth: detector_top into $OUT, $nd disparity levels, release $major.$minor"
started=$(date +%s)
yosys -q -l "$OUT/synth.log" \
    -p "read_verilog $(echo $(cat rtl/lib/ecp5.f rtl/rtl.f))" \
    -p "chparam -set ND $nd -set RELEASE_MAJOR $major -set RELEASE_MINOR $minor detector_top" \
    -p "synth_ecp5 -nowidelut -top detector_top -json $OUT/detector_raw.json" \
    -p "tee -q -o $OUT/utilisation.txt stat"
echo "synth took $(( $(date +%s) - started )) s"

# Write the RAM contents into the tiles
python3 "$REPO/flow/ram_init.py" "$OUT/detector_raw.json" "$OUT/detector.json" --root .

# Write the netlist as Verilog
started=$(date +%s)
yosys -q -l "$OUT/write.log" -p "read_json $OUT/detector.json" -p "rename detector_top detector_netlist" \
    -p "write_verilog -noattr $OUT/detector_netlist.v"
echo "netlist: $OUT/detector_netlist.v, $(wc -l < "$OUT/detector_netlist.v") lines, written in $(( $(date +%s) - started )) s"
