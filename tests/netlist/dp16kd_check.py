#!/usr/bin/env python3
"""Check the DP16KD model against the INITVAL layout of flow/ram_init.py"""

import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import ram_init  # noqa: E402

WIDTHS = (1, 2, 4, 9, 18, 36)


def pins(prefix, count, value):
    return ", ".join(f".{prefix}{bit}({value}[{bit}])" for bit in range(count))


def instance(width, parameters):
    """One RAM with both widths set to width, written on port A and read on port B"""
    settings = [f".DATA_WIDTH_A({width})", f".DATA_WIDTH_B({width})"]
    settings += [f".{name}(320'b{value})" for name, value in sorted(parameters.items())]
    return f"""
    reg  [13:0] write_address_{width} = 0, read_address_{width} = 0;
    reg  [35:0] write_data_{width} = 0;
    reg         write_enable_{width} = 0;
    wire [17:0] write_high_{width} = write_data_{width}[35:18];
    wire [17:0] out_a_{width}, out_b_{width};
    DP16KD #({", ".join(settings)}) ram_{width} (
        .CLKA(clock), .CEA(write_enable_{width}), .WEA(write_enable_{width}), .OCEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        {pins("ADA", 14, f"write_address_{width}")},
        {pins("DIA", 18, f"write_data_{width}")},
        {pins("DOA", 18, f"out_a_{width}")},
        .CLKB(clock), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        {pins("ADB", 14, f"read_address_{width}")},
        {pins("DIB", 18, f"write_high_{width}")},
        {pins("DOB", 18, f"out_b_{width}")});
    wire [35:0] read_{width} = {"{out_b_%d, out_a_%d}" % (width, width) if width == 36 else "{18'd0, out_b_%d}" % width};
"""


def read_loop(width, words):
    """Read every word through port B and compare it with the file"""
    mode = ram_init.MODE_BY_WIDTH[width]
    return f"""
        for (address = 0; address < {len(words)}; address = address + 1) begin
            read_address_{width} = address << {mode};
            @(posedge clock);
            #1;
            if (read_{width} !== expected_{width}[address]) begin
                if (errors < 8)
                    $display("MISMATCH width {width} word %0d: read %h, expected %h", address, read_{width},
                             expected_{width}[address]);
                errors = errors + 1;
            end
        end
        $display("width {width}: {len(words)} words read");
"""


def write_test(width, address, data, enables, expected):
    """Write one word on port A under byte enables and read it back on port B"""
    mode = ram_init.MODE_BY_WIDTH[width]
    return f"""
        write_address_{width} = ({address} << {mode}) | {enables};
        write_data_{width} = 36'h{data:09x};
        write_enable_{width} = 1;
        @(posedge clock);
        #1;
        write_enable_{width} = 0;
        read_address_{width} = {address} << {mode};
        @(posedge clock);
        #1;
        if (read_{width} !== 36'h{expected:09x}) begin
            $display("MISMATCH width {width} byte-enable write at %0d: read %h, expected %h", {address},
                     read_{width}, 36'h{expected:09x});
            errors = errors + 1;
        end
"""


def build_bench(folder, bad):
    generator = random.Random(11)
    parts, loops, writes, memories = [], [], [], []
    for width in WIDTHS:
        depth = 16384 >> ram_init.MODE_BY_WIDTH[width]
        words = [generator.getrandbits(width) for _ in range(depth)]
        parameters = ram_init.ebr_initvals(ram_init.ebr_rows(words, width))
        if bad and width == 9:
            # Flip one stored bit, which the read-back must find
            value = list(parameters["INITVAL_21"])
            value[-41] = "1" if value[-41] == "0" else "0"
            parameters["INITVAL_21"] = "".join(value)
        path = os.path.join(folder, f"expected_{width}.hex")
        with open(path, "w") as handle:
            handle.write("".join(f"{word:09x}\n" for word in words))
        memories.append(f"    reg [35:0] expected_{width} [0:{depth - 1}];\n"
                        f"    initial $readmemh(\"{path}\", expected_{width});\n")
        parts.append(instance(width, parameters))
        loops.append(read_loop(width, words))
        if width == 18:
            old = words[77]
            writes.append(write_test(18, 77, 0x2aaaa, 1, (old & 0x3fe00) | 0x0aa))
        if width == 36:
            old = words[301]
            new = 0xabcdef123
            mask = 0x1ff | (0x1ff << 18)
            writes.append(write_test(36, 301, new, 5, (old & ~mask) | (new & mask)))
    return f"""`timescale 1ns / 1ps

module dp16kd_check;
    reg clock = 0;
    always #5 clock = !clock;
    integer address, errors = 0;
{"".join(memories)}{"".join(parts)}
    initial begin
        @(posedge clock);
{"".join(loops)}{"".join(writes)}
        if (errors == 0)
            $display("PASS dp16kd_check");
        else
            $display("FAIL dp16kd_check: %0d mismatches", errors);
        $finish;
    end
endmodule
"""


def run(folder, bad):
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "dp16kd_check.v")
    with open(bench, "w") as handle:
        handle.write(build_bench(folder, bad))
    binary = os.path.join(folder, "dp16kd_check.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "dp16kd_check", bench,
                            os.path.join(HERE, "dp16kd.v")], capture_output=True, text=True)
    if build.returncode != 0:
        return None, build.stdout + build.stderr
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    return result.returncode == 0 and "PASS dp16kd_check" in output, output


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "netlist", "dp16kd_check")
    failures = 0

    # Read back the contents of every width, and one byte-enable write at 18 and 36 bits
    print("dp16kd: read back from INITVAL at widths " + ", ".join(str(width) for width in WIDTHS), flush=True)
    passed, output = run(os.path.join(folder, "good"), False)
    print("\n".join("  " + line for line in output.splitlines() if line.strip()), flush=True)
    if not passed:
        failures += 1

    # Flip one INITVAL bit, which must fail
    print("dp16kd: one INITVAL bit flipped (must fail)", flush=True)
    passed, output = run(os.path.join(folder, "bad"), True)
    print("\n".join("  " + line for line in output.splitlines() if "MISMATCH" in line or "dp16kd_check" in line),
          flush=True)
    if passed is None:
        print("  the bench did not build")
        failures += 1
    elif passed:
        print("  the flipped bit was not found")
        failures += 1

    print("PASS dp16kd model" if failures == 0 else f"FAIL dp16kd model: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
