#!/usr/bin/env python3
"""Weight RAM initialization file from a classifier weight file."""

import argparse
import random
import sys

WORDS = 105
WEIGHTS_PER_WORD = 32


def read_weights(path, bits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            try:
                value = int(text, 16)
            except ValueError:
                sys.exit(f"{path}:{number}: not a hex value: {text!r}")
            if value >= 1 << 12:
                sys.exit(f"{path}:{number}: value {text} is wider than 12 bits")
            signed = value - (1 << 12) if value & 0x800 else value
            if not -(1 << (bits - 1)) <= signed < (1 << (bits - 1)):
                sys.exit(f"{path}:{number}: weight {signed} does not fit in {bits} bits")
            values.append(signed)
    if len(values) != WORDS * WEIGHTS_PER_WORD:
        sys.exit(f"{path}: {len(values)} weights, expected {WORDS * WEIGHTS_PER_WORD}")
    return values


def write_init(path, values, bits):
    digits = (WEIGHTS_PER_WORD * bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, "w") as handle:
        for word in range(WORDS):
            packed = 0
            for k in range(WEIGHTS_PER_WORD):
                packed |= (values[word * WEIGHTS_PER_WORD + k] & mask) << (bits * k)
            handle.write(f"{packed:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("weights", help="3,360 weights, three hex digits a line, q then k")
    parser.add_argument("init", help="output, one weight word a line")
    parser.add_argument("--bits", type=int, default=12, help="WEIGHT_BITS of the RTL")
    parser.add_argument("--random", type=int, metavar="SEED",
                        help="write random weights to WEIGHTS first")
    args = parser.parse_args()

    # Draw a test weight file
    if args.random is not None:
        generator = random.Random(args.random)
        limit = 1 << (args.bits - 1)
        with open(args.weights, "w") as handle:
            for _ in range(WORDS * WEIGHTS_PER_WORD):
                handle.write(f"{generator.randrange(-limit, limit) & 0xFFF:03x}\n")
        print(f"wrote random weights to {args.weights}")

    values = read_weights(args.weights, args.bits)
    write_init(args.init, values, args.bits)
    print(f"wrote {WORDS} words of {WEIGHTS_PER_WORD} x {args.bits} bits to {args.init}")


if __name__ == "__main__":
    main()
