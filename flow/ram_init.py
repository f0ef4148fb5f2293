#!/usr/bin/env python3
"""Write RAM initial contents into a yosys JSON netlist as INITVAL parameters.

The ECP5 RAM wrappers tag every DP16KD and TRELLIS_DPR16X4 tile with the
lib_init_* attributes. Each tagged tile whose lib_init_file is set gets its
share of the $readmemh file, laid out as the EBR or LUT RAM expects it.
"""

import argparse
import json
import os
import sys

MODE_BY_WIDTH = {1: 0, 2: 1, 4: 2, 9: 3, 18: 4, 36: 5}


def attribute_int(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


def attribute_text(value):
    text = str(value)
    # Yosys writes a string attribute as plain text, but a padded bit string
    # when the value came through a parameter of unknown type.
    if text and set(text) <= {"0", "1"} and len(text) % 8 == 0:
        raw = int(text, 2).to_bytes(len(text) // 8, "big").lstrip(b"\0")
        try:
            return raw.decode("ascii")
        except UnicodeDecodeError:
            return text
    return text


def read_hex(path, width, depth):
    words = [0] * depth
    address = 0
    mask = (1 << width) - 1
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("//")[0].strip()
            for token in line.split():
                if token.startswith("@"):
                    address = int(token[1:], 16)
                    continue
                if address >= depth:
                    raise ValueError("%s:%d: address %d beyond depth %d" % (path, number, address, depth))
                if any(c in "xXzZ" for c in token):
                    raise ValueError("%s:%d: unknown digits in %r" % (path, number, token))
                value = int(token.replace("_", ""), 16)
                if value > mask:
                    raise ValueError("%s:%d: %r wider than %d bits" % (path, number, token, width))
                words[address] = value
                address += 1
    return words


def tile_words(words, width, tile_width, tile_depth, row, col):
    mask = (1 << tile_width) - 1
    shift = col * tile_width
    result = []
    for local in range(tile_depth):
        address = row * tile_depth + local
        value = (words[address] >> shift) & mask if address < len(words) else 0
        result.append(value)
    return result


def ebr_rows(tile_values, tile_width):
    # The EBR holds 1024 rows of 18 bits, two 9-bit bytes per row
    rows = [0] * 1024
    mode = MODE_BY_WIDTH[tile_width]
    for address, value in enumerate(tile_values):
        if mode == 5:
            rows[2 * address] |= value & 0x3FFFF
            rows[2 * address + 1] |= (value >> 18) & 0x3FFFF
        elif mode == 4:
            rows[address] |= value
        elif mode == 3:
            rows[address >> 1] |= value << (9 * (address & 1))
        else:
            per_byte = 8 // tile_width
            per_row = 2 * per_byte
            row, within = divmod(address, per_row)
            byte, slot = divmod(within, per_byte)
            rows[row] |= value << (9 * byte + slot * tile_width)
    return rows


def ebr_initvals(rows):
    parameters = {}
    for index in range(64):
        value = 0
        for slot in range(16):
            value |= rows[index * 16 + slot] << (20 * slot)
        parameters["INITVAL_%02X" % index] = format(value, "0320b")
    return parameters


def lutram_initval(tile_values):
    value = 0
    for address, word in enumerate(tile_values):
        value |= word << (4 * address)
    return {"INITVAL": format(value, "064b")}


def patch(netlist, root):
    cache = {}
    patched = 0
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            attributes = cell.get("attributes", {})
            if "lib_init_file" not in attributes:
                continue
            init_file = attribute_text(attributes["lib_init_file"]).strip()
            if not init_file:
                continue
            width = attribute_int(attributes["lib_init_width"])
            depth = attribute_int(attributes["lib_init_depth"])
            tile_width = attribute_int(attributes["lib_tile_width"])
            row = attribute_int(attributes["lib_tile_row"])
            col = attribute_int(attributes["lib_tile_col"])
            path = init_file if os.path.isabs(init_file) else os.path.join(root, init_file)
            key = (path, width, depth)
            if key not in cache:
                cache[key] = read_hex(path, width, depth)
            words = cache[key]
            if cell["type"] == "DP16KD":
                if tile_width not in MODE_BY_WIDTH:
                    raise ValueError("%s: tile width %d" % (name, tile_width))
                tile_depth = 16384 >> MODE_BY_WIDTH[tile_width]
                values = tile_words(words, width, tile_width, tile_depth, row, col)
                cell["parameters"].update(ebr_initvals(ebr_rows(values, tile_width)))
            elif cell["type"] == "TRELLIS_DPR16X4":
                values = tile_words(words, width, 4, 16, row, col)
                cell["parameters"].update(lutram_initval(values))
            else:
                raise ValueError("%s: lib_init attributes on a %s cell" % (name, cell["type"]))
            patched += 1
    return patched


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--root", default=".", help="folder that relative INIT_FILE paths start from")
    arguments = parser.parse_args()
    with open(arguments.input) as handle:
        netlist = json.load(handle)
    try:
        count = patch(netlist, arguments.root)
    except (OSError, ValueError, KeyError) as error:
        print("ram_init: %s" % error, file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        json.dump(netlist, handle)
    print("ram_init: %d RAM tiles initialized" % count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
