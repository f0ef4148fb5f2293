#!/usr/bin/env python3
"""Check that every library RAM configuration maps onto ECP5 RAM primitives."""

import json
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "platform", "map")
sys.path.insert(0, os.path.join(ROOT, "flow"))
import ram_init  # noqa: E402

# Cell, width, depth, with init file
CONFIGS = [
    ("lib_ram_1r1w", 18, 1024, True),
    ("lib_ram_1r1w", 9, 2048, True),
    ("lib_ram_1r1w", 4, 4096, True),
    ("lib_ram_1r1w", 2, 8192, True),
    ("lib_ram_1r1w", 1, 16384, True),
    ("lib_ram_1r1w", 36, 512, True),
    ("lib_ram_1r1w", 4, 16, True),
    ("lib_ram_1r1w", 16, 2048, True),
    ("lib_ram_1r1w", 12, 4096, False),
    ("lib_ram_1r1w", 9, 5000, False),
    ("lib_ram_1r1w", 72, 256, False),
    ("lib_ram_1r1w", 64, 2048, False),
    ("lib_ram_1r1w", 9, 16384, False),
    ("lib_ram_1r1w", 8, 64, False),
    ("lib_ram_1r1w", 6, 100, False),
    ("lib_ram_1r1w", 32, 31, False),
    ("lib_ram_1rw", 32, 1024, True),
    ("lib_ram_1rw", 8, 32, False),
]

MODES = [(1, 16384), (2, 8192), (4, 4096), (9, 2048), (18, 1024), (36, 512)]


def expected_tiles(width, depth):
    if width * depth < 1024:
        return "TRELLIS_DPR16X4", math.ceil(depth / 16) * math.ceil(width / 4), math.ceil(depth / 16)
    best = None
    for tile_width, tile_depth in MODES:
        rows = math.ceil(depth / tile_depth)
        tiles = rows * math.ceil(width / tile_width)
        if best is None or tiles < best[0] or (tiles == best[0] and rows < best[1]):
            best = (tiles, rows)
    return "DP16KD", best[0], best[1]


def address_width(depth):
    return max(1, math.ceil(math.log2(depth)))


def write_top(path, cell, width, depth, init):
    bits = address_width(depth)
    init_text = '"%s"' % init if init else '""'
    if cell == "lib_ram_1r1w":
        ports = """
        .wr_clk (clk), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_clk (clk), .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (rd_data)"""
    else:
        ports = """
        .clk (clk), .en (wr_en | rd_en), .we (wr_en), .addr (wr_addr),
        .wr_data (wr_data), .rd_data (rd_data)"""
    with open(path, "w") as handle:
        handle.write("""module map_top (
    input  wire clk, input wire wr_en, input wire rd_en,
    input  wire [%(a)d:0] wr_addr, input wire [%(a)d:0] rd_addr,
    input  wire [%(w)d:0] wr_data, output wire [%(w)d:0] rd_data
);
    %(cell)s #(.WIDTH(%(width)d), .DEPTH(%(depth)d), .ADDR_WIDTH(%(bits)d), .INIT_FILE(%(init)s))
    u_ram (%(ports)s);
endmodule
""" % dict(a=bits - 1, w=width - 1, cell=cell, width=width, depth=depth, bits=bits,
           init=init_text, ports=ports))


def write_oracle(path, width, depth, init):
    bits = address_width(depth)
    style = "distributed" if width * depth < 1024 else "block"
    with open(path, "w") as handle:
        handle.write("""module oracle_top (
    input  wire clk, input wire wr_en, input wire rd_en,
    input  wire [%(a)d:0] wr_addr, input wire [%(a)d:0] rd_addr,
    input  wire [%(w)d:0] wr_data, output reg [%(w)d:0] rd_data
);
    (* ram_style = "%(style)s" *) reg [%(w)d:0] memory [0:%(d)d];
    initial $readmemh("%(init)s", memory);
    always @(posedge clk) if (wr_en) memory[wr_addr] <= wr_data;
    always @(posedge clk) if (rd_en) rd_data <= memory[rd_addr];
endmodule
""" % dict(a=bits - 1, w=width - 1, d=depth - 1, init=init, style=style))


def synthesize(work, sources, top):
    script = "read_verilog %s; synth_ecp5 -nowidelut -top %s; tee -q -o %s/stat.json stat -json; write_json %s/netlist.json" % (
        " ".join(sources), top, work, work)
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError("yosys failed, see %s" % log)
    with open(os.path.join(work, "stat.json")) as handle:
        stat = json.load(handle)
    cells = stat["design"]["num_cells_by_type"]
    with open(os.path.join(work, "netlist.json")) as handle:
        netlist = json.load(handle)
    return cells, netlist


def ram_cells(netlist, kind):
    found = []
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            if cell["type"] == kind:
                found.append(cell)
    return found


def initvals(cell):
    return {key: value for key, value in cell["parameters"].items() if key.startswith("INITVAL")}


def main():
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(ROOT, "rtl/lib/ecp5.f")) as handle:
        library = [line.strip() for line in handle if line.strip()]

    rows = []
    failures = 0
    for cell, width, depth, with_init in CONFIGS:
        label = "%s_%dx%d" % (cell, width, depth)
        work = os.path.join(BUILD, label)
        os.makedirs(work, exist_ok=True)
        init = None
        if with_init:
            init = os.path.relpath(os.path.join(work, "init.hex"), ROOT)
            generator = random.Random(width * 7919 + depth)
            with open(os.path.join(ROOT, init), "w") as handle:
                for _ in range(depth):
                    handle.write("%0*x\n" % ((width + 3) // 4, generator.getrandbits(width)))
        top = os.path.join(work, "map_top.v")
        write_top(top, cell, width, depth, init)
        problems = []
        try:
            cells, netlist = synthesize(work, library + [os.path.relpath(top, ROOT)], "map_top")
        except RuntimeError as error:
            rows.append((label, "-", "-", "-", "-", "-", str(error)))
            failures += 1
            print("%-26s FAIL %s" % (label, error), flush=True)
            continue

        kind, tiles, tile_rows = expected_tiles(width, depth)
        ebr = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
        lutram = cells.get("TRELLIS_DPR16X4", 0)
        luts = cells.get("LUT4", 0)
        flops = cells.get("TRELLIS_FF", 0)
        memories = sum(count for name, count in cells.items() if name.startswith("$mem"))
        got = ebr if kind == "DP16KD" else lutram
        if memories:
            problems.append("%d $mem cells left" % memories)
        if got != tiles:
            problems.append("%d %s, expected %d" % (got, kind, tiles))
        if kind == "DP16KD" and lutram:
            problems.append("%d LUT RAM cells" % lutram)
        # Allow the row decode and read mux, far below a LUT-built memory
        lut_limit = 2 * width * (tile_rows - 1) + 4 * tile_rows + 8
        if kind == "TRELLIS_DPR16X4":
            lut_limit = 2 * width * tile_rows + 8
        if luts > lut_limit:
            problems.append("%d LUT4 above %d" % (luts, lut_limit))
        flop_limit = width + 8 + 2 * tile_rows if kind == "TRELLIS_DPR16X4" else 8 + tile_rows
        if flops > flop_limit:
            problems.append("%d flops above %d" % (flops, flop_limit))

        # Fill INITVAL and compare with what yosys makes of the same contents
        init_note = "none"
        if with_init:
            count = ram_init.patch(netlist, ROOT)
            if count != tiles:
                problems.append("%d tiles initialized, expected %d" % (count, tiles))
            init_note = "%d tiles" % count
            if tiles == 1:
                oracle = os.path.join(work, "oracle_top.v")
                write_oracle(oracle, width, depth, init)
                oracle_work = os.path.join(work, "oracle")
                os.makedirs(oracle_work, exist_ok=True)
                _, oracle_netlist = synthesize(oracle_work, [os.path.relpath(oracle, ROOT)], "oracle_top")
                mine = ram_cells(netlist, kind)
                theirs = ram_cells(oracle_netlist, kind)
                if len(theirs) != 1 or len(mine) != 1:
                    problems.append("oracle has %d %s" % (len(theirs), kind))
                elif initvals(mine[0]) != initvals(theirs[0]):
                    problems.append("INITVAL differs from yosys inference")
                else:
                    init_note += ", equal to yosys inference"

        verdict = "pass" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        rows.append((label, kind, str(got), str(luts), str(flops), init_note, verdict))
        print("%-26s %-16s %3d tiles %4d LUT4 %4d FF  init %s  %s" % (label, kind, got, luts, flops, init_note, verdict), flush=True)

    with open(os.path.join(BUILD, "ram_map_table.md"), "w") as handle:
        handle.write("| Configuration | Primitive | Tiles | LUT4 | FF | Init | Result |\n")
        handle.write("| --- | --- | --- | --- | --- | --- | --- |\n")
        for row in rows:
            handle.write("| " + " | ".join(row) + " |\n")
    print("%d passed, %d failed" % (len(rows) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
