#!/usr/bin/env python3
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from tsf import arith  # noqa: E402
from tsf.engine import LayerStore, bin_layer, new_counters  # noqa: E402
from tsf.generator import EventGenerator  # noqa: E402
from tsf.geometry import default_geometry  # noqa: E402
from tsf.hits import local_bin, unpack_hit  # noqa: E402
from tsf.merge import merge_lanes  # noqa: E402
from tsf.store import PatternStore  # noqa: E402
from tsf.tables import read_sv_package  # noqa: E402

SECTOR = 2


def replay_store(events, tables, conditional):
    """Write events into the word-level store while the previous event's scrub runs.

    Returns the rows whose visible pattern differs from the engine's own store and
    the number of current-epoch words that the scrub zeroed.
    """
    store = PatternStore(10)
    store.full_clear()
    previous = None
    differing = 0
    for link_hits in events:
        lanes = merge_lanes(link_hits)
        expected = LayerStore()
        bin_layer(expected, 3, lanes[2], SECTOR, tables.sigma3, new_counters())
        epoch = store.begin_event()
        for word in lanes[2]:
            _, module, phi, z = unpack_hit(word)
            local = local_bin(phi, SECTOR)
            row = arith.layer_row(z, tables.sigma3[module])
            if 0 <= local < 128 and 0 <= row < 240:
                store.write(row, local)
                if previous is not None:
                    store.scrub(previous, 1, conditional)
        if previous is not None:
            store.scrub(previous, None, conditional)
        for row in range(240):
            want = sum(1 << i for i in range(128) if expected.bits[row, i])
            differing += sum(store.row_pattern(row, copy) != want for copy in range(store.copies))
        previous = epoch
    return differing, store.current_epoch_zeroed


def main():
    tables = read_sv_package(ROOT / "rtl" / "generated" / "tsf_tables_pkg.sv")
    generator = EventGenerator(default_geometry(), 3)
    first = generator.event(102).link_hits
    events = [first, first, generator.event(102).link_hits, first, first, first]
    failures = []

    differing, zeroed = replay_store(events, tables, conditional=True)
    print(f"tag-conditional scrub: {differing} rows differ, {zeroed} current-epoch words zeroed")
    if differing or zeroed:
        failures.append("tag-conditional scrub lost hits")

    # The same sequence with the faulty scrub must be caught
    differing, zeroed = replay_store(events, tables, conditional=False)
    print(f"unconditional scrub: {differing} rows differ, {zeroed} current-epoch words zeroed")
    if not (differing and zeroed):
        failures.append("the store check did not catch the unconditional scrub")

    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
