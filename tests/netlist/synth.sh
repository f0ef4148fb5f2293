#!/usr/bin/env bash
# Gate-level netlist of detector_top for simulation
set -eu

REPO=$(cd "$(dirname "$0")/../.." && pwd)
ROOT=${NETLIST_SOURCE:-$REPO}
OUT=${NETLIST_BUILD:-$ROOT/build/netlist}
mkdir -p "$OUT"
cd "$ROOT"

# Synthesize as the flow does, with detector_top as the top
echo "synth: detector_top into $OUT"
started=$(date +%s)
yosys -q -l "$OUT/synth.log" \
    -p "read_verilog $(echo $(cat rtl/lib/ecp5.f rtl/rtl.f))" \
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
