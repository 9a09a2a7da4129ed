#!/usr/bin/env python3
"""Layer-1 link frames of a test case with the model's merge order and rows, for tb_link."""
import sys

from tsf import arith, framing, merge, tables


def read_frames(path):
    frames = {}
    for line in open(path):
        fields = line.split()
        if fields:
            frames[int(fields[0])] = [] if fields[1:] == ["-"] else [int(item, 16) for item in fields[1:]]
    return frames


def main(case, package, out_path):
    sigma1 = tables.read_sv_package(package).sigma1
    even = read_frames(f"{case}/link0.txt")
    odd = read_frames(f"{case}/link1.txt")
    with open(out_path, "w") as out:
        for event in sorted(even):
            hits0 = framing.parse_input_frame(even[event])["hits"] if even[event] else []
            hits1 = framing.parse_input_frame(odd[event])["hits"] if odd[event] else []
            lane = merge.merge_pair(hits0, hits1, 1)
            out.write(f"{event} {len(even[event])} {len(odd[event])} {len(lane)}\n")
            out.write(" ".join(f"{symbol:03x}" for symbol in even[event] + odd[event]) + "\n")
            for word in lane:
                module, z = (word >> 24) & 0x3F, word & 0xFFF
                row = arith.layer_row(z, sigma1[module])
                kept = sigma1[module] != 0 and 0 <= row < 240
                out.write(f"{word:08x} {row if kept else 0} {int(kept)}\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
