#!/usr/bin/env python3
"""Expected request words and key-cube descriptors of a walk, from the model's walk."""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from seguidilla.walk import extent_word, key_order, requests, serpentine  # noqa: E402


def descriptors(extent):
    """One 64-bit word per key cube in processing order.

    [23:0] key cube {z, y, x}, [47:24] query cube {z, y, x},
    [48] first, [49] last, [50] query-buffer half, [51] first query of the walk.
    """
    order = serpentine(extent)
    words = []
    for index, query in enumerate(order):
        keys = key_order(order, index, extent)
        for position, key in enumerate(keys):
            word = key[0] | key[1] << 8 | key[2] << 16
            word |= (query[0] | query[1] << 8 | query[2] << 16) << 24
            word |= int(position == 0) << 48
            word |= int(position == len(keys) - 1) << 49
            word |= (index % 2) << 50
            word |= int(index == 0) << 51
            words.append(word)
    return words


def read_values(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for extent.hex, requests.hex and descriptors.hex")
    parser.add_argument("--extent", nargs=3, type=int, metavar=("X", "Y", "Z"))
    parser.add_argument("--case", help="tests/cases folder: extent from its extent.hex, and its req.hex must match")
    arguments = parser.parse_args()
    if arguments.case:
        (word,) = read_values(os.path.join(arguments.case, "extent.hex"))
        extent = (word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF)
    elif arguments.extent:
        extent = tuple(arguments.extent)
    else:
        parser.error("give --extent or --case")
    request_words = requests(extent)

    if arguments.case and read_values(os.path.join(arguments.case, "req.hex")) != request_words:
        sys.exit("req.hex of %s differs from the walk of %r" % (arguments.case, extent))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "extent.hex"), "w") as handle:
        handle.write("%06x\n" % extent_word(extent))
    with open(os.path.join(arguments.out, "requests.hex"), "w") as handle:
        handle.writelines("%08x\n" % word for word in request_words)
    with open(os.path.join(arguments.out, "descriptors.hex"), "w") as handle:
        handle.writelines("%016x\n" % word for word in descriptors(extent))


if __name__ == "__main__":
    main()
