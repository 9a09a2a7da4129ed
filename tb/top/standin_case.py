#!/usr/bin/env python3
import argparse
import pathlib
import random

SYNC_FRAME, END_FRAME = 0xB0C1A5E5, 0xE0F0A5E5
SYNC_RECORD, END_RECORD = 0xB0C15EED, 0xE0F05EED


def crc32(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        feedback = (crc >> 31) ^ bit
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def to_symbols(bits):
    assert len(bits) % 12 == 0
    return [int("".join(map(str, bits[i:i + 12])), 2) for i in range(0, len(bits), 12)]


def with_crc(sync, fields):
    body = []
    for value, width in fields:
        body += to_bits(value, width)
    return to_symbols(to_bits(sync, 32) + body + to_bits(crc32(body), 32))


def input_frame(event, link, hits):
    padded = hits + [0] * (-len(hits) % 3)
    fields = [((event << 8) | (link << 4), 32), (len(hits) << 16, 32)]
    fields += [(word, 32) for word in padded]
    fields += [(END_FRAME, 32), (len(hits) << 16, 32)]
    return with_crc(SYNC_FRAME, fields)


def output_record(event, sector, flags, seeds):
    fields = [((event << 8) | (sector << 6) | flags, 32), (len(seeds) << 24, 32)]
    fields += [(seed, 120) for seed in seeds]
    fields += [(END_RECORD, 32), (0, 32)]
    return with_crc(SYNC_RECORD, fields)


def line(event, symbols):
    return f"{event} " + " ".join(f"{s:03x}" for s in symbols)


def main():
    parser = argparse.ArgumentParser(description="Write a small self-consistent case for the testbench self-test.")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--events", type=int, default=24)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    first = 100
    links = [[] for _ in range(6)]
    records = [[] for _ in range(4)]
    for event in range(first, first + args.events):
        for link in range(6):
            layer = link // 2 + 1
            hits = [(layer << 30) | rng.getrandbits(30) for _ in range(rng.randint(0, 7))]
            links[link].append(line(event, input_frame(event, link, hits)))
        for sector in range(4):
            seeds = [rng.getrandbits(112) for _ in range(rng.randint(0, 3))]
            records[sector].append(line(event, output_record(event, sector, 0, seeds)))

    args.output.mkdir(parents=True, exist_ok=True)
    for n, lines in enumerate(links):
        (args.output / f"link{n}.txt").write_text("\n".join(lines) + "\n")
    for s, lines in enumerate(records):
        (args.output / f"record{s}.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
