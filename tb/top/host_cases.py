#!/usr/bin/env python3
import argparse
import concurrent.futures
import copy
import json
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
import schedule as pins  # noqa: E402
from tsf.board import run_event  # noqa: E402
from tsf.framing import input_frame, output_record, parse_input_frame, parse_output_record  # noqa: E402
from tsf.generator import EventGenerator, FrameOptions  # noqa: E402
from tsf.geometry import default_geometry  # noqa: E402
from tsf.hits import hit_layer, in_sector_window, layer2_sector, unpack_hit  # noqa: E402
from tsf.merge import key_index, key_link  # noqa: E402
from tsf.tables import read_sv_package, write_register_list  # noqa: E402

SLOT = pins.SLOT
SYMBOL = pins.SYMBOL
CYCLES = 960
IDLE_SYMBOL = 0x333
FLAG_EMPTY = 0x01
FLAG_TRUNCATED = 0x08
FLAG_REPLAY = 0x10
SDRAM_READY = 210_000.0         # the SDRAM needs 200 us of clock and NOP before its first command
REPLAY_AREA = 0x7C0000


# DESIGN STATE
# A case needs parts of the design that are built and reached from the top. The hierarchy is read
# from the module and instance names of rtl/, so a case whose parts are missing is not run.
def design_modules():
    defined, children = {}, {}
    for path in sorted((ROOT / "rtl").rglob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            defined[match.group(1)] = path
            children[match.group(1)] = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*\(",
                                                      match.group(2), flags=re.M | re.S))
    reached, stack = set(), ["top"]
    while stack:
        name = stack.pop()
        if name in reached or name not in defined:
            continue
        reached.add(name)
        stack.extend(children[name])
    return reached


PARTS = {
    "host": ("host port", lambda modules: "host_port" in modules),
    "sdram": ("SDRAM controller", lambda modules: "sdram_ctrl" in modules),
    "spy": ("spy ring", lambda modules: "spy_ring" in modules),
    "replay": ("replay engine", lambda modules: any("replay" in name for name in modules)),
}


def missing_parts(needs, modules):
    return [PARTS[part][0] for part in needs if not PARTS[part][1](modules)]


# The host must know the board's addresses, which the interface note gives from the board_id pins
BOARD_ID = 5


def board_address():
    text = (ROOT / "doc" / "interface.rst").read_text()
    mac = re.search(r"MAC address (?:is )?``((?:[0-9a-fA-F]{2}:){5})0N``", text)
    ip = re.search(r"IPv4 address ``(\d+)\.(\d+)\.(\d+)\.\((\d+) \+ N\)``", text)
    if not mac or not ip:
        return None
    mac_value = mac.group(1).replace(":", "") + f"{BOARD_ID:02x}"
    octets = [int(ip.group(k)) for k in (1, 2, 3)] + [int(ip.group(4)) + BOARD_ID]
    return f"{int(''.join(f'{o:02x}' for o in octets), 16):08x}", mac_value


# HOST PLAN
class Plan:
    def __init__(self, name):
        self.lines = [f"case {name}"]

    def add(self, keyword, *values):
        self.lines.append(" ".join([keyword] + [value_text(v) for v in values]))

    def write(self, path):
        path.write_text("\n".join(self.lines) + "\n")


def value_text(value):
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def words_text(words):
    return " ".join(f"{w:08x}" for w in words)


# MODEL CASES
def generated_case(name, seed, counts, options=None, ppm=None):
    case = gen_vectors.Case(name, f"host case {name}", seed)
    if ppm is not None:
        case.link_ppm = ppm
    generator = EventGenerator(default_geometry(), seed)
    for count in counts:
        case.add_event(generator.event(count, options=options))
    return case, generator


def case_schedule(name, seed, counts, tables, folder):
    """A generated case written to its folder, and its pin schedule."""
    case, _ = generated_case(name, seed, counts)
    write_case(case, tables, folder)
    schedule, _, _ = load_schedule(folder)
    return schedule


def stop_oscillator(schedule, plan, start, length):
    schedule.add(f"osc_loss {start:.3f} {start + length:.3f}")
    plan.add("osc_loss", start, start + length)


def default_tables():
    return read_sv_package(gen_vectors.PACKAGE)


def write_case(case, tables, folder, table_name="default"):
    gen_vectors.write_case(case, tables, folder, table_name)
    return json.loads((folder / "case.json").read_text())


def shift_case(folder, first_index, cycles):
    """Moves the slots and marks of events from first_index on by a number of core cycles."""
    meta = json.loads((folder / "case.json").read_text())
    for entry in meta["event_list"][first_index:]:
        entry["slot_cycle"] += cycles
        if entry.get("mark_cycle") is not None:
            entry["mark_cycle"] += cycles
        if entry.get("extra_mark_cycle") is not None:
            entry["extra_mark_cycle"] += cycles
    (folder / "case.json").write_text(json.dumps(meta, indent=1) + "\n")


def replace_records(folder, number, records):
    for sector in range(4):
        path = folder / f"record{sector}.txt"
        lines = path.read_text().splitlines()
        for i, line in enumerate(lines):
            if int(line.split()[0]) == number:
                body = "-" if records is None else " ".join(f"{s:03x}" for s in records[sector])
                lines[i] = f"{number} {body}"
        path.write_text("\n".join(lines) + "\n")


def load_schedule(folder):
    links, records, events, info = pins.load_case(folder)
    schedule = pins.Schedule(events, info, links)
    pins.check_frames(schedule, links)
    return schedule, links, records


def delay_schedule(schedule, delay):
    """Moves the whole case later, so that slow parts such as the SDRAM are up before its first event."""
    delay = pins.REF_PERIOD * round(delay / pins.REF_PERIOD)
    for event in schedule.slot:
        schedule.slot[event] += delay
    for event, start in schedule.frame.items():
        schedule.frame[event] = [t + delay for t in start] if isinstance(start, list) else start + delay
    schedule.alt = {event: t + delay for event, t in schedule.alt.items()}
    schedule.marks = [t + delay for t in schedule.marks]
    schedule.loss = [(n, start + delay, end + delay) for n, start, end in schedule.loss]
    schedule.end += delay


def symbols_of(line):
    return [] if line.strip() in ("", "-") else [int(s, 16) for s in line.split()]


def case_symbols(folder):
    links, records, events, info = pins.load_case(folder)
    return ({e: [symbols_of(link[e]) for link in links] for e in events},
            {e: [symbols_of(record[e]) for record in records] for e in events})


# SPY RECORDS
# A spy record interleaves four-word chunks of its ten sources in an order that depends on arrival
# times, so the plan gives each source's words and the host reassembles them from the directory.
SPY_RECORD_SYNC = 0x5B1D0002
REPLAY_EVENT_SYNC = 0x5B1D0003


def frame_entries(symbols):
    """The entries that the link side takes from a frame: start entry, hit words and end entry."""
    frame = parse_input_frame(symbols)
    count = frame["n13"] + frame["n2"]
    start = (frame["event"] << 8) | (frame["link"] << 4) | frame["flags"]
    return [start] + list(frame["hits"]) + [(count << 16) | 1]


def packed_symbols(symbols):
    padded = list(symbols) + [IDLE_SYMBOL] * (-len(symbols) % 8)
    words = []
    for at in range(0, len(padded), 8):
        value = 0
        for symbol in padded[at:at + 8]:
            value = (value << 12) | symbol
        words += [(value >> 64) & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF, value & 0xFFFFFFFF]
    return words


def spy_sources(frames, records):
    """(count, words) of the ten sources: link entries counted in words, record symbols in symbols."""
    sources = []
    for symbols in frames:
        entries = frame_entries(symbols) if symbols else []
        sources.append((len(entries), entries))
    for symbols in records:
        sources.append((len(symbols), packed_symbols(symbols)))
    return sources


def spy_size(sources):
    chunks = sum(-(-len(words) // 4) for _, words in sources)
    return 16 + 4 * (chunks + -(-chunks // 32))


def record_lengths(folder, numbers):
    frames, records = case_symbols(folder)
    return [spy_size(spy_sources(frames[n], records[n])) for n in numbers]


# SPY READOUT TIME
# On the wire a request is 86 bytes and a response 82 bytes plus four a word, preamble and gap
# included. The host reads a record's first three words, then the record in requests of 256 words,
# so a ring of whole records moves at about 0.86 Gb/s before the turnaround, and at 0.65 Gb/s with it.
READ_TURNAROUND = 3_200.0       # ns a request beyond its wire time, 2.1 to 3.1 us measured
FREEZE_BOUND = 20_000.0         # the open record closes about 14 us after its slot start at most


def request_time(words):
    return 8.0 * (86 + 82 + 4 * words) + READ_TURNAROUND


def block_time(words):
    return sum(request_time(min(256, words - at)) for at in range(0, words, 256))


def readout_time(lengths):
    """Freeze, the two pointer reads and every record of the ring, in ns."""
    return (FREEZE_BOUND + 3 * request_time(1)
            + sum(request_time(3) + block_time(length) for length in lengths))


# COUNTERS
# The counters of the specification's limits table. The link counters and LATE2 count on over the
# slots in 16 bits, the engine's counts belong to the running slot and are cleared at its start.
SLOT_COUNTERS = {5: "L2_OVERFLOW", 10: "LATE1", 12: "LATE3", 13: "BAND_CLIP"}


def limit_counts(folder, tables, crc_flips=(), slot_counts=None):
    """Rise of every cumulative counter of the limits table over a case's events, from the model.

    slot_counts, when given, receives each event's running-slot counts by (offset, sector).
    """
    meta = json.loads((folder / "case.json").read_text())
    frames, records = case_symbols(folder)
    counts = {}

    def add(address, value):
        counts[address] = counts.get(address, 0) + value

    for entry in meta["event_list"]:
        number = entry["event"]
        link_hits = [parse_input_frame(frames[number][n])["hits"] if frames[number][n] else []
                     for n in range(6)]
        lost = set(entry["lost_links"])
        results, inputs, board = {}, [], {}
        run_event(number, link_hits, tables, lost_links=lost, results=results,
                  frame_starts=entry["frame_starts"], n13=entry["section_lengths"], counters=board, inputs=inputs)
        kept = {h.key for lane in (inputs[0].layer1, inputs[0].layer2, inputs[0].layer3) for h in lane}
        running = {(offset, sector): 0 for offset in SLOT_COUNTERS for sector in range(4)}
        for sector in range(4):
            if sector in results:
                running[(5, sector)] = results[sector].counters.get("l2_overflow", 0)
                running[(13, sector)] = results[sector].counters.get("band_clip", 0)
        for sector in range(4):
            base = 0x0300 + 32 * sector
            sector_counters = results[sector].counters if sector in results else {}
            for register in (8, 9, 11, 14, 15):
                add(base + register, 0)

            # Record counters, taken from the record as it is sent
            record = parse_output_record(records[number][sector])
            add(base + 0, 1)
            add(base + 1, record["flags"] & FLAG_EMPTY)
            add(base + 2, 1 if record["flags"] & FLAG_TRUNCATED else 0)
            add(base + 3, len(record["seeds"]))
            add(base + 4, record["counters"]["seeds_over"])
            add(base + 6, record["counters"]["l2_unsearched"])
            add(base + 7, record["counters"]["row_overflow"])
            for name in ("band_clip", "absent_module", "z_range"):
                if sector_counters.get(name, 0):
                    raise RuntimeError(f"event {number} sector {sector} has {name}, which the case does not expect")

        # Late layer-2 hits count in the sector that owns them, wrong-section hits in their link
        late = 0
        for link in range(6):
            if link in lost:
                continue
            for index, word in enumerate(link_hits[link]):
                key = (index << 3) | link
                layer = hit_layer(word)
                if layer == 0:
                    continue
                if (layer == 2) != (index >= entry["section_lengths"][link]):
                    add(0x0200 + 16 * link + 8, 1)
                    continue
                if key in kept:
                    continue
                late += 1
                phi = unpack_hit(word)[2]
                if layer == 2:
                    add(0x0300 + 32 * layer2_sector(phi) + 11, 1)
                else:
                    # a late layer-1/3 hit counts in every sector whose binner it reaches
                    for sector in range(4):
                        if in_sector_window(phi, sector):
                            running[(10 if layer == 1 else 12, sector)] += 1
        if slot_counts is not None:
            slot_counts[number] = {place: min(value, 255) for place, value in running.items()}
        if late != board["late13"] + board["late2"]:
            raise RuntimeError(f"event {number}: {late} hits not kept, the model counts {board['late13']} and "
                               f"{board['late2']} late")
        for link in range(6):
            base = 0x0200 + 16 * link
            add(base + 1, 0 if link in lost else 1)
            add(base + 2, sum(1 for n, e in crc_flips if n == link and e == number))
            for register in (3, 4, 5, 6, 7, 8, 9, 10, 11):
                add(base + register, 0)
    for address in range(0x0280, 0x02B0):
        counts[address] = 0
    counts[0x0033] = 0
    return counts


def late_hit_check(folder):
    """Board totals of the model, to tie the per-sector late counts above to the model's own count."""
    meta = json.loads((folder / "case.json").read_text())
    return sum(entry["late_hits"] for entry in meta["event_list"])


# CASES
# Each builder writes the case folder and the host plan, and returns the pin schedule. Times in
# the plan are absolute simulation times in ns.
def case_reset_access(folder, plan, tables):
    schedule = case_schedule("host_access_after_system_reset", 41, [10] * 140, tables, folder)
    first = schedule.slot[schedule.events[0]]
    rx_sweep = first + 20_000.0
    sys_sweep = rx_sweep + 110_000.0
    core_sweep = sys_sweep + 160_000.0
    plan.add("phase", "rx_sweep", rx_sweep)
    for trial in range(5):
        start = sys_sweep + 30_000.0 * trial
        stop_oscillator(schedule, plan, start, 10_000.0)
    plan.add("phase", "core_sweep", core_sweep)
    schedule.relax(core_sweep - SLOT, core_sweep + 600_000.0 + pins.RECOVERY)
    plan.add("phase", "done", core_sweep + 600_000.0)
    return schedule


# CORE ACCESS CUT BY A REFERENCE STOP
# The host stops the reference itself when the core acknowledges the chosen word of an access, and
# starts it again REFERENCE_AWAY later. Each trial may reach its stop up to four slots after launch.
REFERENCE_AWAY = 30_000.0
STOP_REACH = 4 * SLOT


def case_reference_stop_access(folder, plan, tables):
    schedule = case_schedule("host_reference_stop_in_core_access", 57, [10] * 44, tables, folder)
    enables = [data for address, data in write_register_list(tables) if address >= 0x2000][:4]
    plan.add("words", "road_enables", 0x2000, words_text(enables))
    plan.add("value", "away", int(REFERENCE_AWAY))
    plan.add("value", "stop_reach", int(STOP_REACH))
    for name, index in (("write_trial", 2), ("read_trial", 20)):
        launch = schedule.slot[schedule.events[index]] + 1000.0
        plan.add("phase", name, launch)
        schedule.relax(launch - SLOT, launch + STOP_REACH + REFERENCE_AWAY + pins.RECOVERY)
    plan.add("phase", "done", schedule.slot[schedule.events[-2]])
    return schedule


# COUNTER CLEAR AND LINK RETRAIN ACROSS A SYSTEM RESET
RETRAIN_LINK = 2


def case_system_reset_counters(folder, plan, tables):
    schedule = case_schedule("host_system_reset_keeps_counters", 58, [10] * 16, tables, folder)
    plan.add("phase", "clear", schedule.slot[schedule.events[1]] + 2000.0)
    start = schedule.slot[schedule.events[8]] + 3000.0
    stop_oscillator(schedule, plan, start, 10_000.0)
    plan.add("phase", "done", schedule.slot[schedule.events[-2]])
    return schedule


def case_system_reset_link(folder, plan, tables):
    schedule = case_schedule("host_system_reset_keeps_link", 59, [10] * 34, tables, folder)
    retrain = schedule.slot[schedule.events[2]] + 2000.0
    plan.add("phase", "retrain", retrain)
    plan.add("value", "link", RETRAIN_LINK)
    schedule.relax(retrain - SLOT, retrain + pins.RECOVERY)

    # Two slots after the recovery window the oscillator stops, and every record after it is checked
    start = retrain + pins.RECOVERY + 2 * SLOT + 1000.0
    stop_oscillator(schedule, plan, start, 10_000.0)
    plan.add("phase", "done", schedule.slot[schedule.events[-2]])
    return schedule


# MDIO REGISTERS ACROSS A SYSTEM RESET
# A read of an absent PHY returns 0xFFFF through the board's pull-up, and a transaction takes 33 us
def case_mdio_reset(folder, plan, tables):
    schedule = case_schedule("host_mdio_registers_system_reset", 60, [10] * 24, tables, folder)
    plan.add("phase", "mdio", schedule.slot[schedule.events[0]])
    start = schedule.slot[schedule.events[0]] + 120_000.0
    stop_oscillator(schedule, plan, start, 20_000.0)
    plan.add("phase", "done", schedule.slot[schedule.events[-2]])
    return schedule


# The hold's write is launched early in the slot, so the core reset lands between two records
def case_core_hold_links(folder, plan, tables):
    schedule = case_schedule("output_links_in_core_reset", 46, [10] * 40, tables, folder)
    hold = schedule.slot[schedule.events[16]] + 2000.0
    plan.add("phase", "hold", hold)
    schedule.relax(hold - SLOT, hold + 40_000.0 + pins.RECOVERY)
    plan.add("phase", "done", hold + 40_000.0 + pins.RECOVERY + 2 * SLOT)
    return schedule


def case_retry(folder, plan, tables):
    schedule = case_schedule("host_retry_not_executed_twice", 42, [20] * 30, tables, folder)
    plan.add("value", "map_address", 0x1111)
    plan.add("value", "map_value", tables.link_sectors[1])
    enables = [data for address, data in write_register_list(tables) if address >= 0x2000]
    plan.add("words", "road_enables", 0x2000, words_text(enables))
    plan.add("phase", "locked", schedule.slot[schedule.events[2]] + 2000.0)
    plan.add("phase", "done", schedule.slot[schedule.events[-2]])
    return schedule


def case_late_response(folder, plan, tables):
    schedule = case_schedule("host_late_response_previous_boot", 43, [10] * 10, tables, folder)
    start = schedule.slot[schedule.events[2]] + 3000.0
    stop_oscillator(schedule, plan, start, 10_000.0)
    plan.add("phase", "done", schedule.slot[schedule.events[-2]])
    return schedule


def case_old_sequence(folder, plan, tables):
    schedule = case_schedule("host_old_sequence_other_op", 44, [10] * 8, tables, folder)
    plan.add("value", "map_address", 0x1112)
    plan.add("value", "map_value", tables.link_sectors[2])
    plan.add("phase", "done", schedule.slot[schedule.events[-2]])
    return schedule


def case_link_map(folder, plan, tables):
    loaded = copy.deepcopy(tables)
    loaded.link_sectors[3] = 0x6
    case = gen_vectors.Case("host_link_sector_map", "host case", 45)
    generator = EventGenerator(default_geometry(), 45)
    for index in range(10):
        case.add_event(generator.event(20), lost_links={3} if index >= 4 else set())
    write_case(case, loaded, folder, "link 3 feeds sectors 1 and 2")
    reference = folder.parent / (folder.name + "_default")
    write_case(case, tables, reference)
    if (reference / "record0.txt").read_text() == (folder / "record0.txt").read_text():
        raise RuntimeError("the loaded map changes no record of sector 0")
    schedule, _, _ = load_schedule(folder)
    plan.add("value", "map_address", 0x1113)
    plan.add("value", "map_value", 0x6)
    plan.add("phase", "done", schedule.slot[schedule.events[-2]])
    return schedule


def road_that_matters(case, tables, numbers):
    """A road whose enable changes a record of the given events."""
    used = {}
    for index, event in enumerate(case.events):
        results = {}
        run_event(gen_vectors.FIRST_EVENT + index, event["link_hits"], tables, results=results,
                  frame_starts=event["frame_starts"], n13=event["n13"])
        if gen_vectors.FIRST_EVENT + index in numbers:
            for result in results.values():
                for match in result.matches:
                    used[match.road] = used.get(match.road, 0) + 1
    for road, _ in sorted(used.items(), key=lambda item: -item[1]):
        return road
    raise RuntimeError("no road fires in the events after the loss")


def case_road_disabled(folder, plan, tables):
    case = gen_vectors.Case("host_road_disabled_through_reference_loss", "host case", 46)
    generator = EventGenerator(default_geometry(), 46)
    for _ in range(20):
        case.add_event(generator.event(20))
    road = road_that_matters(case, tables, set(range(gen_vectors.FIRST_EVENT + 4, gen_vectors.FIRST_EVENT + 20)))
    disabled = copy.deepcopy(tables)
    disabled.enables[road] = 0
    write_case(case, disabled, folder, f"road {road} disabled")
    reference = folder.parent / (folder.name + "_default")
    write_case(case, tables, reference)
    if all((reference / f"record{s}.txt").read_text() == (folder / f"record{s}.txt").read_text() for s in range(4)):
        raise RuntimeError(f"disabling road {road} changes no record")
    gap = 3 * round((1_000_000.0 + 40_000.0) / SYMBOL / 3)
    shift_case(folder, 4, gap)
    schedule, _, _ = load_schedule(folder)
    start = schedule.slot[schedule.events[3]] + 2000.0
    end = start + 1_000_000.0
    schedule.ref = [(0.0, start, 0.0), (end, 1.0e12, 0.0)]
    schedule.marks = [t for t in schedule.marks if t < start or t >= end]
    schedule.relax(start - SLOT, end + pins.RECOVERY)
    words = [data for address, data in write_register_list(tables) if address == 0x2000 + road // 32]
    plan.add("value", "road", road)
    plan.add("value", "road_address", 0x2000 + road // 32)
    plan.add("value", "road_word", words[0] & ~(1 << (road % 32)))
    plan.add("phase", "ref_loss", start)
    plan.add("phase", "ref_return", end)
    plan.add("phase", "done", schedule.slot[schedule.events[-2]])
    return schedule


def spied_events(schedule, count):
    return [e for e in schedule.events if e % 8 == 0][:count]


def interleaved_record(number, sources, flags, seed):
    """A spy record as the board may write it: the sources' chunks in a random order, 32 to a group."""
    import random
    rng = random.Random(seed)
    queues = []
    for source, (_, words) in enumerate(sources):
        padded = list(words) + [0] * (-len(words) % 4)
        queues.append([(source, padded[at:at + 4]) for at in range(0, len(padded), 4)])
    order = []
    while any(queues):
        order.append(rng.choice([q for q in queues if q]).pop(0))
    body = []
    for first in range(0, len(order), 32):
        group = order[first:first + 32]
        directory = [0xFFFFFFFF] * 4
        for j, (source, words) in enumerate(group):
            body += words
            directory[j // 8] = (directory[j // 8] & ~(0xF << 4 * (j % 8))) | (source << 4 * (j % 8))
        body += directory
    header = [SPY_RECORD_SYNC, ((number & 0xFFFFFF) << 8) | flags, 16 + len(body), len(order)]
    header += [(source << 28) | count for source, (count, _) in enumerate(sources)] + [0, 0]
    return header + body


def spy_test(path):
    """Records of a generated case with interleaved chunks, for the reader's own check."""
    folder = path.parent / "spy_test_case"
    case, _ = generated_case("spy_test", 56, [20, 102])
    write_case(case, default_tables(), folder)
    frames, records = case_symbols(folder)
    plan = Plan("spy_test")
    plan.lines = []
    for seed, number in enumerate(sorted(frames)):
        sources = spy_sources(frames[number], records[number])
        plan_spy(plan, number, sources, 0)
        plan.add("record", number, words_text(interleaved_record(number, sources, 0, seed)))
    plan.write(path)


def expected_spy(plan, folder, numbers, truncated=()):
    frames, records = case_symbols(folder)
    for number in numbers:
        plan_spy(plan, number, spy_sources(frames[number], records[number]), 1 if number in truncated else 0)


def plan_spy(plan, number, sources, flags):
    plan.add("spyflags", number, flags)
    for source, (count, words) in enumerate(sources):
        plan.add("spysrc", number, source, count, words_text(words))


def case_access_during_losses(folder, plan, tables):
    schedule = case_schedule("host_access_during_losses", 47, [10] * 52, tables, folder)
    delay_schedule(schedule, SDRAM_READY)
    ref_start = schedule.slot[schedule.events[12]] + 2000.0
    ref_end = ref_start + 20_000.0
    schedule.ref = [(0.0, ref_start, 0.0), (ref_end, 1.0e12, 0.0)]
    schedule.marks = [t for t in schedule.marks if t < ref_start or t >= ref_end]
    schedule.relax(ref_start - SLOT, ref_end + pins.RECOVERY)
    link_start = schedule.slot[schedule.events[30]] - 2000.0
    link_end = link_start + 23_000.0
    schedule.add(f"link_loss 2 {link_start:.3f} {link_end:.3f}")
    schedule.relax(link_start - SLOT, link_end + pins.RECOVERY)
    schedule.end = max(schedule.end, link_end + pins.RECOVERY + 2 * SLOT)
    plan.add("phase", "ref_loss", ref_start)
    plan.add("phase", "ref_return", ref_end)
    plan.add("phase", "link_loss", link_start)
    plan.add("phase", "link_return", link_end)
    plan.add("value", "lost_link", 2)
    expected_spy(plan, folder, spied_events(schedule, 1))
    plan.add("phase", "done", link_end + 10_000.0)
    return schedule


def clean_event(generator, tables, make):
    """The first event from make() in which no hit leaves the row range or comes from an absent module.

    The row-range and absent-module registers count per lane and the model per sector, so events
    with such hits cannot be compared.
    """
    for _ in range(50):
        event = make()
        results = {}
        run_event(0, event.link_hits, tables, results=results, frame_starts=event.frame_starts, n13=event.n13)
        if all(not r.counters.get("z_range", 0) and not r.counters.get("absent_module", 0) for r in results.values()):
            return event
    raise RuntimeError("no event without row-range or absent-module hits in 50 draws")


def case_counters(folder, plan, tables):
    geometry = default_geometry()
    case = gen_vectors.Case("host_counters_against_model", "host case", 48)
    generator = EventGenerator(geometry, 48)

    # Seed limit, row lists and work budget
    case.add_event(clean_event(generator, tables, lambda: generator.event(
        90, extra_tracks=generator.jet(24, 1800, 100, (0.2, 0.5)))))
    case.add_event(clean_event(generator, tables, lambda: generator.event(
        20, extra_tracks=generator.jet(40, 1800, 60, (0.30, 0.34)))))

    # Late hits of a link that starts 150 cycles behind another
    for _ in range(2):
        case.add_event(clean_event(generator, tables, lambda: generator.event(
            80, options=FrameOptions(start_window=0, skew=(0, 5, 150)))))

    # Hits in the wrong section of their frame
    event = clean_event(generator, tables, lambda: generator.event(20))
    words, n13 = event.link_hits[2], event.n13[2]
    words[n13 - 1], words[n13] = words[n13], words[n13 - 1]
    case.add_event(event)
    for _ in range(3):
        case.add_event(clean_event(generator, tables, lambda: generator.event(30)))

    # More slots for the running-slot counters, which are read one a slot
    for _ in range(4):
        case.add_event(clean_event(generator, tables, lambda: generator.event(
            80, options=FrameOptions(start_window=0, skew=(0, 5, 150)))))
    for _ in range(5):
        case.add_event(clean_event(generator, tables, lambda: generator.event(
            90, extra_tracks=generator.jet(24, 1800, 100, (0.2, 0.5)))))
    write_case(case, tables, folder)
    schedule, _, _ = load_schedule(folder)

    # A reading takes up to 100 us, so the first one ends before the first event and the run lasts
    # until the last one has ended
    delay_schedule(schedule, 100_000.0)
    crc_event = schedule.events[7]
    schedule.add(f"crc_flip 0 {crc_event}")
    slot_counts = {}
    counts = limit_counts(folder, tables, crc_flips=[(0, crc_event)], slot_counts=slot_counts)

    # After the last mark the flywheel runs two slots without a mark, each with flagged empty records,
    # and drops the slot at the third, so the last reading waits for those records
    for sector in range(4):
        counts[0x0300 + 32 * sector] += 2
        counts[0x0300 + 32 * sector + 1] += 2
    plan.add("phase", "before", schedule.slot[schedule.events[0]] - 110_000.0)
    plan.add("phase", "after", schedule.slot[schedule.events[-1]] + 5 * SLOT)
    for address, value in sorted(counts.items()):
        plan.add("counter", f"{address:04x}", value)

    # Each running-slot counter is read at the end of the free slot where the model counts most.
    # The first slot is left out, because its number may come from its own first header.
    free = list(schedule.events[1:])
    places = sorted(slot_counts[free[0]], key=lambda place: -max(slot_counts[e][place] for e in free))
    reads = []
    for offset, sector in places:
        if not free:
            raise RuntimeError("fewer slots than running-slot counters")
        number = max(free, key=lambda e: slot_counts[e][(offset, sector)])
        free.remove(number)
        reads.append((number, offset, sector))
    for number, offset, sector in sorted(reads):
        plan.add("slot_read", f"{0x0300 + 32 * sector + offset:04x}", number, slot_counts[number][(offset, sector)],
                 f"{SLOT_COUNTERS[offset]}[{sector}]")
    plan.add("value", "late_hits", late_hit_check(folder))
    plan.add("phase", "done", schedule.slot[schedule.events[-1]] + 5 * SLOT + 110_000.0)
    return schedule


def case_spy_reference_loss(folder, plan, tables):
    schedule = case_schedule("spy_reference_loss_after_mark", 49, [30] * 36, tables, folder)
    delay_schedule(schedule, SDRAM_READY)
    spied = spied_events(schedule, 4)
    victim = spied[2]
    start = schedule.slot[victim] + 6000.0
    end = start + 20_000.0
    schedule.ref = [(0.0, start, 0.0), (end, 1.0e12, 0.0)]
    schedule.marks = [t for t in schedule.marks if t < start or t >= end]
    schedule.relax(start - SLOT, end + pins.RECOVERY)
    expected_spy(plan, folder, spied[:2])
    plan.add("spyflags", victim, 1)
    plan.add("value", "truncated_event", victim)
    plan.add("phase", "freeze", end + 2000.0)
    plan.add("phase", "done", end + 60_000.0)
    return schedule


def allowance_event(generator):
    """An event at the input allowance with a jet in every sector, enough for 64 seeds each."""
    jets = []
    for sector in range(4):
        jets += generator.jet(22, 512 + 640 * sector + 250, 100, (0.2, 0.5))
    return generator.event(20, options=FrameOptions(at_allowance=True), extra_tracks=jets)


def case_spy_allowance(folder, plan, tables):
    case = gen_vectors.Case("spy_event_at_allowance", "host case", 50)
    generator = EventGenerator(default_geometry(), 50)
    for index in range(12):
        if index == 8:
            case.add_event(allowance_event(generator))
        else:
            case.add_event(generator.event(20))
    write_case(case, tables, folder)
    _, records = case_symbols(folder)
    number = gen_vectors.FIRST_EVENT + 8
    short = [s for s in range(4) if len(parse_output_record(records[number][s])["seeds"]) < 64]
    if short:
        raise RuntimeError(f"the allowance event has fewer than 64 seeds in sectors {short}")
    schedule, _, _ = load_schedule(folder)
    delay_schedule(schedule, SDRAM_READY)
    expected_spy(plan, folder, [number])
    freeze = schedule.slot[schedule.events[10]]
    plan.add("phase", "freeze", freeze)
    ring = [e for e in spied_events(schedule, len(schedule.events)) if schedule.slot[e] < freeze]
    plan.add("phase", "done", max(schedule.slot[schedule.events[-1]] + 4000.0,
                                  freeze + readout_time(record_lengths(folder, ring))))
    return schedule


SMALL_RING = 0x1000     # ring size of the small-ring testbench build, in words


def case_spy_wrap(folder, plan, tables):
    """Enough spied events to fill the small ring more than twice, so that it wraps and overwrites."""
    case = gen_vectors.Case("spy_ring_wrap", "host case", 55)
    generator = EventGenerator(default_geometry(), 55)
    for _ in range(8):
        case.add_event(generator.event(40))
    write_case(case, tables, folder)
    frames, records = case_symbols(folder)
    size = spy_size(spy_sources(frames[gen_vectors.FIRST_EVENT], records[gen_vectors.FIRST_EVENT]))
    count = 8 * (-(-int(2.5 * SMALL_RING) // size) + 1)
    schedule = case_schedule("spy_ring_wrap", 55, [40] * count, tables, folder)
    delay_schedule(schedule, SDRAM_READY)
    spied = spied_events(schedule, count)
    expected_spy(plan, folder, spied)
    plan.add("value", "ring_end", SMALL_RING)
    plan.add("value", "first_spied", spied[0])
    plan.add("value", "last_spied", spied[-1])
    freeze = schedule.slot[schedule.events[-1]] + 4000.0
    plan.add("phase", "freeze", freeze)
    plan.add("phase", "done", freeze + readout_time([SMALL_RING]))
    return schedule


def case_spy_freeze(folder, plan, tables):
    schedule = case_schedule("spy_freeze_readout_release", 51, [20] * 44, tables, folder)
    delay_schedule(schedule, SDRAM_READY)
    spied = spied_events(schedule, 6)
    first_freeze = schedule.slot[spied[1]] + 4000.0
    second_freeze = schedule.slot[spied[5]] + 12_000.0

    # The release waits for the first readout, and must still come before the next spied event
    release = max(schedule.slot[spied[2]] + 16_000.0, first_freeze + readout_time(record_lengths(folder, spied[:2])))
    if release >= schedule.slot[spied[3]]:
        raise RuntimeError(f"the first readout ends at {release:.0f} ns, after the slot of event {spied[3]}")
    plan.add("phase", "freeze", first_freeze)
    plan.add("phase", "release", release)
    plan.add("phase", "freeze_again", second_freeze)
    expected_spy(plan, folder, spied)
    plan.add("value", "first_spied", spied[0])
    plan.add("value", "spied_while_frozen", spied[2])
    kept = [number for number in spied if number != spied[2]]
    plan.add("phase", "done", second_freeze + readout_time(record_lengths(folder, kept)))
    return schedule


def replay_event(event, number):
    """A replay event: header, then per link a block word and the frame entries; the length leaves out the padding."""
    words = [REPLAY_EVENT_SYNC, 0, 0]
    for link in range(6):
        entries = frame_entries(input_frame(number, link, event["link_hits"][link], n13=event["n13"][link]))
        words += [(link << 28) | len(entries)] + entries
    words[2] = len(words)
    words += [0] * (-len(words) % 4)
    return words


def replay_words(case_events, tables, first_number):
    return [replay_event(event, first_number + index) for index, event in enumerate(case_events)]


def replay_case(name, seed, slots, replays, spacing, enable_index, disable_index, tables, folder, plan, hits=20,
                empty_records=False):
    """Live events with replay switched on at one slot and, with the loop bit, off at a later one.

    With empty_records, every slot that is not live and gets no replay event expects empty records,
    flagged replay as well except in the slot that returns to live.
    """
    live, _ = generated_case(name, seed, [hits] * slots)
    generator = EventGenerator(default_geometry(), seed + 100)
    replay_events = []
    for _ in range(replays):
        holder = gen_vectors.Case("replay", "", 0)
        holder.add_event(generator.event(hits))
        replay_events.append(holder.events[0])
    write_case(live, tables, folder)
    schedule, _, _ = load_schedule(folder)
    area = replay_words(replay_events, tables, 0x500000)

    # The host loads the replay area from the end of the SDRAM's initialisation, up to 20 us for a
    # request of 256 words, and the enable must come after the load
    load = 20_000.0 * sum(-(-len(words) // 256) for words in area)
    enable_time = SDRAM_READY + load + 20_000.0
    first_slot = schedule.slot[schedule.events[0]]
    delay_schedule(schedule, max(SDRAM_READY, enable_time - first_slot - enable_index * SLOT))
    numbers = schedule.events
    loop = disable_index is not None

    # Slot plan: the switch takes effect at the next slot boundary and leaves one empty slot, then one
    # replay event every spacing slots. Leaving replay, at the end of the list or at the disable,
    # takes effect at the next boundary with one more empty slot.
    address = REPLAY_AREA
    for words in area:
        plan.add("replay", f"{address:06x}", words_text(words))
        address += len(words)
    injected = {}
    index = enable_index + 2
    step = 0
    last_slot = disable_index if loop else len(numbers) - 3
    while index < last_slot and (loop or step < replays):
        injected[numbers[index]] = step % replays
        index += spacing
        step += 1
    # Without the loop bit the board returns to live with one empty slot after the last event
    back = (disable_index + 2) if loop else (max(numbers.index(n) for n in injected) + 2)
    for index, number in enumerate(numbers):
        if index <= enable_index or index >= back:
            continue
        if number in injected:
            event = replay_events[injected[number]]
            records = run_event(number, event["link_hits"], tables, flags=FLAG_REPLAY,
                                frame_starts=[0] * 6, n13=event["n13"])
            replace_records(folder, number, records)
        elif empty_records:
            flags = FLAG_EMPTY if index == back - 1 else FLAG_EMPTY | FLAG_REPLAY
            replace_records(folder, number, [output_record(number, sector, flags, [], {}) for sector in range(4)])
        else:
            replace_records(folder, number, None)
            slot_time = schedule.slot[number]
            schedule.relax(slot_time - 1.0, slot_time + SLOT - 1.0)
        if index == enable_index + 1:
            for sector in range(4):
                schedule.add(f"flagged {sector} {number} {FLAG_EMPTY}")
    plan.add("value", "replay_first", REPLAY_AREA)
    plan.add("value", "replay_count", replays)
    plan.add("value", "replay_spacing", spacing)
    plan.add("value", "replay_injections", len(injected))
    plan.add("phase", "enable", schedule.slot[numbers[enable_index]] + 2000.0)
    if empty_records:
        plan.add("phase", "not_live", schedule.slot[numbers[enable_index + 1]])
        plan.add("phase", "live_again", schedule.slot[numbers[back]] + 1000.0)
    if loop:
        plan.add("phase", "disable", schedule.slot[numbers[disable_index]] + 2000.0)
    return schedule, injected, replay_events, area


def case_replay_switch(folder, plan, tables):
    schedule, _, _, _ = replay_case("replay_switch_empty_slot", 52, 30, 2, 4, 8, None, tables, folder, plan,
                                    empty_records=True)
    plan.add("phase", "done", schedule.slot[schedule.events[-2]])
    return schedule


def case_replay_spy(folder, plan, tables):
    schedule, injected, events, _ = replay_case("replay_30khz_with_spy", 53, 60, 4, 4, 6, 46, tables, folder, plan)
    _, records = case_symbols(folder)
    for number, index in sorted(injected.items()):
        if number % 8 == 0:
            event = events[index]
            frames = [input_frame(number, link, event["link_hits"][link], n13=event["n13"][link]) for link in range(6)]
            plan_spy(plan, number, spy_sources(frames, records[number]), 0x2)
    freeze = schedule.slot[schedule.events[50]]
    plan.add("phase", "freeze", freeze)
    lengths = []
    for number in spied_events(schedule, len(schedule.events)):
        if schedule.slot[number] >= freeze:
            continue
        if number in injected:
            event = events[injected[number]]
            frames = [input_frame(number, link, event["link_hits"][link], n13=event["n13"][link]) for link in range(6)]
            lengths.append(spy_size(spy_sources(frames, records[number])))
        else:
            lengths += record_lengths(folder, [number])
    plan.add("phase", "done", freeze + readout_time(lengths))
    return schedule


# REPLAY THROUGH A REFERENCE STOP
# The host stops the reference itself once the engine holds the event after the second injection,
# and disables replay while it is away. The list runs once more, without the loop bit, from a slot
# well after the recovery.
REPLAY_AWAY = 60_000.0
REPLAY_AGAIN = 36


def case_replay_reference_stop(folder, plan, tables):
    schedule, _, events, _ = replay_case("replay_reference_stop", 55, 60, 2, 4, 6, 13, tables, folder, plan)
    numbers = schedule.events
    stop_after = schedule.slot[numbers[12]]
    plan.add("phase", "stop_after", stop_after)
    plan.add("value", "away", int(REPLAY_AWAY))
    schedule.relax(stop_after - SLOT, stop_after + 2 * SLOT + REPLAY_AWAY + pins.RECOVERY)

    # One empty slot, the two events four slots apart, and one more empty slot before live
    plan.add("phase", "enable_again", schedule.slot[numbers[REPLAY_AGAIN]] + 2000.0)
    for index in range(REPLAY_AGAIN + 1, REPLAY_AGAIN + 8):
        number = numbers[index]
        step = index - REPLAY_AGAIN - 2
        if step >= 0 and step % 4 == 0:
            event = events[step // 4]
            replace_records(folder, number, run_event(number, event["link_hits"], tables, flags=FLAG_REPLAY,
                                                      frame_starts=[0] * 6, n13=event["n13"]))
        else:
            replace_records(folder, number, None)
            schedule.relax(schedule.slot[number] - 1.0, schedule.slot[number] + SLOT - 1.0)
    for sector in range(4):
        schedule.add(f"flagged {sector} {numbers[REPLAY_AGAIN + 1]} {FLAG_EMPTY}")
    plan.add("phase", "done", schedule.slot[numbers[-3]])
    return schedule


BANDWIDTH_READOUT = 4096       # words read from the frozen ring in one run of requests


def host_phase(plan, name):
    return next(float(line.split()[2]) for line in plan.lines if line.startswith(f"phase {name} "))


def case_bandwidth(folder, plan, tables):
    # Replay is switched on at slot 22, so that the injections at slots 24 and 32 fall on spied
    # slots. Each window is a whole number of spy periods (eight slots), because a window of 12
    # slots from slot 24 holds two spied events against the 1.5 of the long run.
    schedule, injected, _, _ = replay_case("sdram_bandwidth", 54, 46, 4, 4, 22, 40, tables, folder, plan, hits=102)
    plan.add("phase", "spy_window", schedule.slot[schedule.events[4]])
    plan.add("phase", "spy_window_end", schedule.slot[schedule.events[20]])
    plan.add("phase", "replay_window", schedule.slot[schedule.events[24]])
    plan.add("phase", "replay_window_end", schedule.slot[schedule.events[40]])
    if not any(number % 8 == 0 for number in injected):
        raise RuntimeError("no injection falls on a spied slot")
    plan.add("value", "readout_words", BANDWIDTH_READOUT)
    disable = host_phase(plan, "disable")
    plan.add("phase", "done", max(schedule.slot[schedule.events[-2]],
                                  disable + FREEZE_BOUND + 3 * request_time(1) + block_time(BANDWIDTH_READOUT)))
    return schedule


def case_spy_first_slot(folder, plan, tables):
    """No frame in the candidate slot, so the first slot's header sets event 1000, which is spied."""
    schedule = case_schedule("spy_first_slot_after_lock", 57, [10] * 20, tables, folder)
    delay_schedule(schedule, SDRAM_READY)
    spied = spied_events(schedule, 3)
    freeze = schedule.slot[spied[2]] + 12_000.0
    expected_spy(plan, folder, spied)
    plan.add("value", "first_spied", spied[0])
    plan.add("phase", "freeze", freeze)
    plan.add("phase", "done", freeze + readout_time(record_lengths(folder, spied)))
    return schedule


# name, builder, parts needed, planted fault (plusargs), text that the fault run must print
CASES = [
    ("host_access_after_system_reset", case_reset_access, ["host"],
     "+host_fault=skip_release_wait", "first access after"),
    ("output_links_in_core_reset", case_core_hold_links, ["host"],
     "+host_fault=hold_idles", "in core reset"),
    ("host_reference_stop_in_core_access", case_reference_stop_access, ["host"],
     "+host_fault=cut_status", "reference stop"),
    ("host_system_reset_keeps_counters", case_system_reset_counters, ["host"],
     "+host_fault=clear_count", "counter clear"),
    ("host_system_reset_keeps_link", case_system_reset_link, ["host"],
     "+host_fault=retrain_count", "retrain"),
    ("host_mdio_registers_system_reset", case_mdio_reset, ["host"],
     "+host_fault=mdio_kept", "MDIO"),
    ("host_retry_not_executed_twice", case_retry, ["host"],
     "+peer_fault_new_sequence_on_retry=1", "executed"),
    ("host_late_response_previous_boot", case_late_response, ["host"],
     "+peer_fault_ignore_boot=1", "previous boot"),
    ("host_old_sequence_other_op", case_old_sequence, ["host"],
     "+host_fault=same_op", "OLD_SEQUENCE"),
    ("host_link_sector_map", case_link_map, ["host"],
     "+host_fault=map_value", "out"),
    ("host_road_disabled_through_reference_loss", case_road_disabled, ["host"],
     "+host_fault=skip_road_write", "out"),
    ("host_access_during_losses", case_access_during_losses, ["host", "sdram", "spy"],
     "+host_fault=spy_word", "spy record"),
    ("host_counters_against_model", case_counters, ["host"],
     "+host_fault=counter", "counter"),
    ("spy_reference_loss_after_mark", case_spy_reference_loss, ["host", "sdram", "spy"],
     "+host_fault=spy_word", "spy record"),
    ("spy_event_at_allowance", case_spy_allowance, ["host", "sdram", "spy"],
     "+host_fault=spy_word", "spy record"),
    ("spy_ring_wrap", case_spy_wrap, ["host", "sdram", "spy"],
     "+host_fault=spy_word", "spy record"),
    ("spy_freeze_readout_release", case_spy_freeze, ["host", "sdram", "spy"],
     "+host_fault=spy_word", "spy record"),
    ("spy_first_slot_after_lock", case_spy_first_slot, ["host", "sdram", "spy"],
     "+host_fault=spy_word", "spy record"),
    ("replay_switch_empty_slot", case_replay_switch, ["host", "sdram", "replay"],
     "+host_fault=replay_word", "out"),
    ("replay_30khz_with_spy", case_replay_spy, ["host", "sdram", "spy", "replay"],
     "+host_fault=replay_word", "out"),
    ("replay_reference_stop", case_replay_reference_stop, ["host", "sdram", "spy", "replay"],
     "+host_fault=replay_stop_busy", "reference stop"),
    ("sdram_bandwidth", case_bandwidth, ["host", "sdram", "spy", "replay"],
     "+host_fault=bandwidth", "bandwidth"),
]

# Cases that cannot run in a testbench of reasonable length, with the reason
NOT_RUNNABLE = {}

# The ring of the note needs about 3,200 spied events at the allowance (205 ms) to wrap, so the ring
# case runs on a build whose SDRAM package has a ring of SMALL_RING words
SMALL_RING_CASES = {"spy_ring_wrap"}


def prepare(name, builder, build):
    folder = build / "cases" / name
    folder.mkdir(parents=True, exist_ok=True)
    plan = Plan(name)
    plan.add("phase", "sdram_ready", SDRAM_READY)
    tables = default_tables()
    schedule = builder(folder, plan, tables)
    # The run lasts until the host program has had time to finish after its last phase
    done = [float(line.split()[2]) for line in plan.lines if line.startswith("phase done ")]
    if done:
        schedule.end = max(schedule.end, done[0] + 40_000.0)
    for e in schedule.events:
        plan.add("event", e, schedule.slot[e])
    plan.add("value", "end", int(schedule.end))
    schedule.write(folder.resolve(), folder / "schedule.txt")
    plan.write(folder / "host.txt")
    return folder


# A system reset resets the SDRAM controller, which then neither refreshes nor issues commands until
# its initialisation ends, so the ring is lost as the note says. The model's missing-refresh reports
# in that time are expected and are not errors of the run.
SDRAM_REINIT = 260_000.0


def refresh_lost(line, folder):
    found = re.search(r"SDRAM MODEL ERROR at ([0-9.]+) ns: no auto refresh", line)
    if not found:
        return False
    t = float(found.group(1))
    for plan_line in (folder / "host.txt").read_text().splitlines():
        fields = plan_line.split()
        if fields and fields[0] == "osc_loss" and float(fields[1]) <= t <= float(fields[2]) + SDRAM_REINIT:
            return True
    return False


def run_case(name, folder, simulator, build, fault, timeout, address):
    run = build / "runs" / (name + ("-fault" if fault else ""))
    run.mkdir(parents=True, exist_ok=True)
    command = [str(simulator), f"+schedule={folder / 'schedule.txt'}", f"+case={name}",
               f"+host_plan={folder / 'host.txt'}", "+max_errors=40", f"+board_ip={address[0]}",
               f"+board_mac={address[1]}"] + (fault.split() if fault else [])
    started = time.monotonic()
    with open(run / "sim.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    text = (run / "sim.log").read_text(errors="replace")
    errors = [line for line in text.splitlines() if ("ERROR" in line or "%Error" in line) and not refresh_lost(line, folder)]
    passed = (code == 0 and not errors and f"tb_top: {name} PASSED" in text and f"host: {name} PASSED" in text)
    if code is None:
        errors.insert(0, f"timed out after {timeout} s")
    elif f"host: {name} PASSED" not in text and not any("host:" in e for e in errors):
        errors.append("the host program did not finish")
    return passed, errors, time.monotonic() - started, run / "sim.log"


def main():
    parser = argparse.ArgumentParser(description="Host-port cases of the top-level testbench.")
    parser.add_argument("mode", choices=["status", "prepare", "run", "faults", "spytest"])
    parser.add_argument("--simulator", type=pathlib.Path)
    parser.add_argument("--small-ring-simulator", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "hostcases")
    parser.add_argument("--case", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if args.mode == "spytest":
        args.build.mkdir(parents=True, exist_ok=True)
        spy_test(args.build / "spy_test.txt")
        return

    modules = design_modules()
    address = board_address()
    selected = [c for c in CASES if not args.case or c[0] in args.case]
    if args.case and len(selected) != len(args.case):
        sys.exit(f"host_cases.py: unknown case in {args.case}")

    runnable, not_run = [], []
    for name, builder, needs, fault, cause in selected:
        missing = missing_parts(needs, modules)
        if name in NOT_RUNNABLE:
            not_run.append((name, NOT_RUNNABLE[name]))
        elif missing:
            not_run.append((name, "not built or not reached from the top: " + ", ".join(missing)))
        elif address is None:
            not_run.append((name, "the interface note gives no IP address of the board"))
        elif args.mode == "faults" and not fault:
            not_run.append((name, "no planted fault"))
        else:
            runnable.append((name, builder, fault, cause))

    # Case folders and plans only, to check the generators while the design is incomplete
    if args.mode == "prepare":
        failed = 0
        for name, builder, needs, fault, cause in selected:
            if name in NOT_RUNNABLE:
                print(f"NOT RUN {name}: {NOT_RUNNABLE[name]}")
                continue
            started = time.monotonic()
            try:
                folder = prepare(name, builder, args.build)
                print(f"ok   {name}: {folder} ({time.monotonic() - started:.0f} s)")
            except (RuntimeError, OSError, ValueError, SystemExit, pins.ScheduleError) as error:
                failed += 1
                print(f"FAIL {name}: {error}")
        sys.exit(1 if failed else 0)

    if args.mode == "status":
        for name, _, _, _ in runnable:
            print(f"ready   {name}")
        for name, reason in not_run:
            print(f"NOT RUN {name}: {reason}")
        return

    def execute(entry):
        name, builder, fault, cause = entry
        try:
            folder = prepare(name, builder, args.build)
        except (RuntimeError, OSError, ValueError, SystemExit, pins.ScheduleError) as error:
            return name, False, [f"case not built: {error}"], 0.0, None, cause
        simulator = args.small_ring_simulator if name in SMALL_RING_CASES else args.simulator
        if simulator is None or not simulator.exists():
            return name, False, [f"the simulator {simulator} was not built"], 0.0, None, cause
        passed, errors, seconds, log = run_case(name, folder, simulator, args.build,
                                                fault if args.mode == "faults" else "", args.timeout, address)
        return name, passed, errors, seconds, log, cause

    good, bad = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(execute, runnable))
    for name, passed, errors, seconds, log, cause in results:
        if args.mode == "run":
            ok = passed
            verdict = "passes" if passed else "fails"
        else:
            ok = not passed and any(cause in e for e in errors)
            verdict = ("fails on its planted fault" if ok else
                       "passes with its planted fault" if passed else f"fails without naming {cause!r}")
        for line in errors[:6]:
            print(f"  {line}")
        print(f"{'ok  ' if ok else 'FAIL'} {name} {verdict} ({seconds:.0f} s{', log ' + str(log) if log else ''})")
        (good if ok else bad).append(name)
    for name, reason in not_run:
        print(f"NOT RUN {name}: {reason}")
    print(f"tb-host-{'cases' if args.mode == 'run' else 'faults'}: {len(good)} passed, {len(bad)} failed, "
          f"{len(not_run)} not run")
    sys.exit(1 if bad or not good else 0)


if __name__ == "__main__":
    main()
