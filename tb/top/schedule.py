#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

REF_PERIOD = 25.0
IDLE_GAP = 16
SLOT = 320 * REF_PERIOD
LEAD_IN_MARKS = 5
START_DELAY = 80_000.0
FRAME_DELAY = 400.0
RECOVERY = 100_000.0
SYMBOL = 1000.0 / 120.0
NLINK = 6

# Cycle 0 of a slot begins at the third core edge after the reference edge that launches the mark
CYCLE_ZERO = 3

DEFAULT_PPM = [35.0, -20.0, 48.0, -41.0, 12.0, -30.0]
DEFAULT_SWING = [6.0, 9.0, 4.0, 7.0, 10.0, 5.0]
DEFAULT_SKEW = [0.00, 0.12, 0.25]
JITTER_LIMIT = 800.0

FLAG_EMPTY = 0x01
FLAG_LINK_LOST = 0x02
FLAG_NO_MARK = 0x04


class ScheduleError(Exception):
    pass


def read_vectors(path):
    lines = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip():
            continue
        fields = text.split(None, 1)
        try:
            event = int(fields[0])
        except ValueError:
            raise ScheduleError(f"{path}:{number}: unparsed line")
        body = fields[1].strip() if len(fields) > 1 else ""
        if body != "-" and any(len(s) != 3 for s in body.split()):
            raise ScheduleError(f"{path}:{number}: symbols must be three hex digits")
        lines[event] = body
    return lines


def frame_starts(entry):
    """Per-link start cycles of an event: a list of six, or one value for every link."""
    starts = entry.get("frame_starts", entry.get("frame_start", 0))
    if isinstance(starts, int):
        return [starts] * NLINK
    if len(starts) != NLINK or not all(isinstance(s, int) for s in starts):
        raise ScheduleError(f"event {entry.get('event')}: frame starts must be six integers")
    return list(starts)


def load_case(case_dir):
    if not case_dir.is_dir():
        raise ScheduleError(f"case folder {case_dir} does not exist")
    links = [read_vectors(case_dir / f"link{n}.txt") for n in range(6)]
    records = [read_vectors(case_dir / f"record{s}.txt") for s in range(4)]
    events = sorted(set().union(*[set(r) for r in records]))
    if not events:
        raise ScheduleError(f"{case_dir}: no records")
    for n, link in enumerate(links):
        missing = [e for e in events if e not in link]
        if missing:
            raise ScheduleError(f"{case_dir}: link{n}.txt has no line for events {missing[:4]}")
    info = {}
    if (case_dir / "case.json").exists():
        info = json.loads((case_dir / "case.json").read_text())
    info["cuts"] = read_cuts(case_dir, events)
    return links, records, events, info


# A cut file lists, per event, the sector's layer-2 list length and the model's seed count after each
# hit of the list, for a record that may be cut short by the forced stop
def read_cuts(case_dir, events):
    cuts = []
    for s in range(4):
        path = case_dir / f"cut{s}.txt"
        if not path.exists():
            continue
        for number, text in enumerate(path.read_text().splitlines(), 1):
            fields = text.split()
            if not fields:
                continue
            try:
                values = [int(f) for f in fields]
            except ValueError:
                raise ScheduleError(f"{path}:{number}: unparsed line")
            event, listed, counts = values[0], values[1], values[2:]
            if event not in events or len(counts) != listed + 1 or counts != sorted(counts) or counts[0] != 0:
                raise ScheduleError(f"{path}:{number}: needs an event of the case, the list length and "
                                    "list length + 1 rising seed counts from 0")
            cuts.append((s, event, listed, counts))
    return cuts


class Schedule:
    def __init__(self, events, info, links, start_delay=START_DELAY):
        self.lines = []
        self.links = links
        self.start_delay = start_delay
        self.skew = None
        self.jitter = 0.0
        self.jitter_seed = 1
        for s, event, listed, counts in info.get("cuts", []):
            self.add(f"cut {s} {event} {listed} " + " ".join(str(c) for c in counts))
        self.events = events
        self.ppm = list(info.get("link_ppm", DEFAULT_PPM))
        if len(self.ppm) != 6:
            raise ScheduleError("case.json link_ppm must have six entries")
        self.alt = {}
        self.loss = []
        self.recovered = False
        self.ref = [(0.0, 1.0e12, 0.0)]
        if "event_list" in info:
            self.from_case(info, links)
        elif start_delay != START_DELAY:
            raise ScheduleError("a start delay needs a case with an event list")
        else:
            first = (LEAD_IN_MARKS + 1) * SLOT
            self.slot = {e: first + i * SLOT for i, e in enumerate(events)}
            self.frame = {e: [t + FRAME_DELAY] * NLINK for e, t in self.slot.items()}
            self.marks = [k * SLOT for k in range(1, LEAD_IN_MARKS + 1)] + [self.slot[e] for e in events]
        self.end = max(self.slot.values()) + 2 * SLOT

    # Case cycles count from the start of the run. They are moved later by START_DELAY and onto the
    # reference grid, so the core PLL has locked and the links have trained before the candidate mark.
    def from_case(self, info, links):
        candidate = info.get("candidate_mark_cycle")
        listed = [entry["event"] for entry in info["event_list"]]
        if sorted(listed) != self.events:
            raise ScheduleError("case.json event_list differs from the vector files")
        anchor = candidate if candidate is not None else info["event_list"][0]["slot_cycle"]
        offset = REF_PERIOD * -(-(self.start_delay + anchor * SYMBOL) // REF_PERIOD) - anchor * SYMBOL

        def time_of(cycle, what):
            if (cycle - anchor) % 3:
                raise ScheduleError(f"{what} at core cycle {cycle} is not on a reference edge")
            return offset + cycle * SYMBOL

        self.marks = [] if candidate is None else [time_of(candidate, "candidate mark")]
        self.slot, self.frame = {}, {}
        lost_since = {}
        previous_end = 0.0
        for entry in info["event_list"]:
            e = entry["event"]
            self.slot[e] = time_of(entry["slot_cycle"], f"event {e} slot")
            self.frame[e] = [self.slot[e] + (CYCLE_ZERO + start) * SYMBOL for start in frame_starts(entry)]
            if entry.get("mark_cycle") is not None:
                self.marks.append(time_of(entry["mark_cycle"], f"event {e} mark"))
            if entry.get("extra_mark_cycle") is not None:
                self.marks.append(time_of(entry["extra_mark_cycle"], f"event {e} extra mark"))
            lost = set(entry.get("lost_links", []))
            for n in lost:
                lost_since.setdefault(n, previous_end)
            for n in list(lost_since):
                if n not in lost:
                    self.loss.append((n, lost_since.pop(n), self.slot[e] - 4000.0))
            ends = [self.frame[e][n] + len(links[n][e].split()) * SYMBOL for n in range(NLINK) if links[n][e] != "-"]
            # A lost link stops after the idle gap that follows its last trailer
            previous_end = max(ends, default=self.slot[e]) + IDLE_GAP * SYMBOL
        for n, start in lost_since.items():
            self.loss.append((n, start, 1.0e12))

    def index_time(self, index):
        return self.slot[self.events[index]]

    def need_events(self, index, what):
        if index >= len(self.events):
            raise ScheduleError(f"{what} needs at least {index + 1} events, the case has {len(self.events)}")

    def add(self, text):
        self.lines.append(text)

    # A window that gives the end of its disturbance must also recover from a slot that starts within
    # the window's allowance of that end
    def relax(self, start, end, ended=None):
        self.need_events(0, "relaxed window")
        if end > self.end - SLOT:
            raise ScheduleError(f"recovery deadline {end:.0f} ns is past the last checked event")
        if ended is None:
            self.add(f"relaxed {start:.3f} {end:.3f}")
        else:
            self.add(f"relaxed {start:.3f} {end:.3f} {ended:.3f}")
            self.recovered = True

    # The taps are read at the first slot, after the training at power-up, or one slot before the end.
    # No recovery deadline lies later than that, also one counted from the core PLL's relock.
    def eye_check(self, when):
        if when == "trained":
            self.need_events(0, "eye check")
            self.add(f"eye_check {self.slot[self.events[0]]:.3f}")
        elif not self.recovered:
            raise ScheduleError("an eye check after the recovery needs a scenario whose disturbance ends")
        else:
            self.add(f"eye_check {self.end - SLOT:.3f}")

    def write(self, case_dir, path):
        out = [f"case_dir {case_dir}"]
        for start, end, phase in self.ref:
            out.append(f"ref {start:.3f} {end:.3f} {phase:.3f}")
        for t in sorted(self.marks):
            out.append(f"mark {t:.3f}")
        for e in self.events:
            slot = self.slot[e]
            frames = " ".join(f"{t:.3f}" for t in self.frame[e])
            out.append(f"event {e} {slot:.3f} {self.alt.get(e, slot):.3f} {frames}")
        for n, start, end in self.loss:
            out.append(f"link_loss {n} {start:.3f} {end:.3f}")
        for n in range(6):
            out.append(f"ppm {n} {self.ppm[n]:.3f} {DEFAULT_SWING[n]:.3f} {40_000.0 + 7_000.0 * n:.1f}")
            skew = self.skew or [DEFAULT_SKEW[(i + n) % 3] for i in range(3)]
            out.append(f"skew {n} {skew[0]:.3f} {skew[1]:.3f} {skew[2]:.3f}")
        if self.jitter > 0.0:
            out.append(f"jitter {self.jitter / 1000.0:.3f} {self.jitter_seed}")
        out += self.lines
        out.append(f"end {self.end:.3f}")
        path.write_text("\n".join(out) + "\n")


# SCENARIOS

def normal(schedule, args):
    pass


def crc_error(schedule, args):
    schedule.need_events(4, "crc_error")
    event = schedule.events[3]
    schedule.add(f"crc_flip 0 {event}")
    schedule.relax(schedule.slot[event], schedule.slot[event] + SLOT)


def link_sectors():
    root = pathlib.Path(__file__).resolve().parent.parent.parent
    sys.path.insert(0, str(root / "model"))
    from tsf.tables import read_sv_package
    return list(read_sv_package(root / "rtl" / "generated" / "tsf_tables_pkg.sv").link_sectors)


# The link is down from start to end, and the sectors that it feeds send flagged empty records for
# the events given. A stop that another one follows before its recovery ends has no deadline of its own.
def stop_link(schedule, args, start, end, events, deadline=True):
    link = args.link
    schedule.add(f"link_loss {link} {start:.3f} {end:.3f}")
    sectors = args.sectors if args.sectors is not None else link_sectors()[link]
    for e in events:
        for s in range(4):
            if sectors >> s & 1:
                schedule.add(f"flagged {s} {e} {FLAG_EMPTY | FLAG_LINK_LOST}")
    schedule.relax(start - SLOT, end + RECOVERY, end if deadline else None)


def frames_between(schedule, link, start, end):
    return [e for e in schedule.events if start <= schedule.frame[e][link] < end]


def link_loss(schedule, args):
    schedule.need_events(20, "link_loss")
    start = schedule.index_time(4) - 2000.0
    end = schedule.frame[schedule.events[7]][args.link] - args.gap
    stop_link(schedule, args, start, end, schedule.events[5:7])


# The link stops a number of core cycles into the idle gap that follows its frame of one event. A
# second stop, given by its time from the first return, must find the link in the delay sweep of its
# retraining, which the testbench checks from the lane taps, and recover within 100 us of its own return.
def link_stop(schedule, args):
    schedule.need_events(20, "link_stop")
    link = args.link
    event = schedule.events[args.index]
    symbols = len(schedule.links[link][event].split())
    start = schedule.frame[event][link] + (symbols + IDLE_GAP + args.after_frame) * SYMBOL
    end = start + args.length
    again = args.second_stop is not None
    stop_link(schedule, args, start, end, frames_between(schedule, link, start, end), deadline=not again)
    if not again:
        return
    if args.second_after <= 0.0 or args.second_stop <= 0.0:
        raise ScheduleError("a second stop needs a positive length and a positive time after the first return")
    second_start = end + args.second_after
    second_end = second_start + args.second_stop
    schedule.add(f"sweep_check {link} {start:.3f} {second_start:.3f}")
    stop_link(schedule, args, second_start, second_end, frames_between(schedule, link, second_start, second_end))


def ref_loss(schedule, args):
    schedule.need_events(20, "ref_loss")
    start = schedule.index_time(args.index) + args.offset
    end = start + args.length
    phase = args.phase
    schedule.ref = [(0.0, start, 0.0), (end, 1.0e12, phase)]
    kept = []
    for t in schedule.marks:
        if t < start:
            kept.append(t)
        elif t + phase >= end:
            kept.append(t + phase)
    schedule.marks = kept
    for e in schedule.events:
        if schedule.slot[e] >= start:
            schedule.slot[e] += phase
            schedule.frame[e] = [t + phase for t in schedule.frame[e]]
    schedule.relax(start - SLOT, end + RECOVERY, end)


def extra_mark(schedule, args):
    schedule.need_events(8, "extra_mark")
    schedule.marks.append(schedule.index_time(3) + 120 * REF_PERIOD)


def missing_mark(schedule, args):
    schedule.need_events(8, "missing_mark")
    event = schedule.events[4]
    schedule.marks.remove(schedule.slot[event])
    for s in range(4):
        schedule.add(f"flagged {s} {event} {FLAG_EMPTY | FLAG_NO_MARK}")
    schedule.relax(schedule.slot[event], schedule.slot[event] + SLOT)


def mark_shift(schedule, args):
    schedule.need_events(20, "mark_shift")
    shift = 10 * REF_PERIOD
    start = schedule.index_time(4)
    schedule.marks = [t + shift if t >= start else t for t in schedule.marks]
    for e in schedule.events:
        if schedule.slot[e] >= start:
            schedule.alt[e] = schedule.slot[e]
            schedule.slot[e] += shift
            schedule.frame[e] = [t + shift for t in schedule.frame[e]]
    for e in schedule.events[4:6]:
        for s in range(4):
            schedule.add(f"flagged {s} {e} {FLAG_EMPTY | FLAG_NO_MARK}")
    schedule.relax(start - SLOT, start + RECOVERY, start)


def clock_loss(keyword):
    def scenario(schedule, args):
        schedule.need_events(8, keyword)
        start = schedule.index_time(2) + 3000.0
        schedule.add(f"{keyword} {start:.3f} {start + 10_000.0:.3f}")
    return scenario


SCENARIOS = {
    "osc_loss": clock_loss("osc_loss"),
    "rxc_loss": clock_loss("rxc_loss"),
    "normal": normal,
    "crc_error": crc_error,
    "link_loss": link_loss,
    "link_stop": link_stop,
    "ref_loss": ref_loss,
    "extra_mark": extra_mark,
    "missing_mark": missing_mark,
    "mark_shift": mark_shift,
}


# A frame may run past the input allowance on purpose, but it must end before the next one starts
def check_frames(schedule, links):
    for n, link in enumerate(links):
        order = sorted(schedule.events, key=lambda e: schedule.frame[e][n])
        for e, following in zip(order, order[1:]):
            if link[e] == "-":
                continue
            end = schedule.frame[e][n] + (len(link[e].split()) + IDLE_GAP) * SYMBOL
            if end > schedule.frame[following][n]:
                raise ScheduleError(f"link{n} event {e}: frame runs into the frame of event {following}")


def main():
    parser = argparse.ArgumentParser(description="Write the pin schedule of one top-level testbench run.")
    parser.add_argument("case_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--scenario", default="normal", choices=sorted(SCENARIOS))
    parser.add_argument("--link", type=int, default=3)
    parser.add_argument("--sectors", type=lambda text: int(text, 0),
                        help="sectors that the lost link feeds, by default from the generated tables")
    parser.add_argument("--gap", type=float, default=3000.0,
                        help="time from a link's return to its next frame, in ns")
    parser.add_argument("--phase", type=float, default=0.0,
                        help="reference phase after a loss, in ns")
    parser.add_argument("--index", type=int, default=4,
                        help="event in whose slot the reference stops, or after whose frame the link stops")
    parser.add_argument("--offset", type=float, default=2000.0,
                        help="time from that slot's start to the reference stop, in ns")
    parser.add_argument("--length", type=float, default=20_000.0,
                        help="time without the reference or the stopped link, in ns")
    parser.add_argument("--after-frame", type=int, default=90,
                        help="core cycles from the 16 idle symbols after a frame to a link stop")
    parser.add_argument("--second-stop", type=float, metavar="LENGTH",
                        help="stop the link again for this long, in ns, inside the delay sweep after its return")
    parser.add_argument("--second-after", type=float, default=20_000.0, metavar="TIME",
                        help="time from the link's return to its second stop, in ns")
    parser.add_argument("--jitter", type=float, default=0.0,
                        help="data jitter against the forwarded clock, peak to peak in ps, uniform and new for "
                             "every edge of every pair")
    parser.add_argument("--jitter-seed", type=int, default=1)
    parser.add_argument("--skew", type=float, nargs=3, metavar=("LANE0", "LANE1", "LANE2"),
                        help="pair delays of every link in ns, in place of the default spread")
    parser.add_argument("--start-delay", type=float, default=START_DELAY,
                        help="time before the first mark of a case with an event list, in ns")
    parser.add_argument("--cut", type=int, action="append", default=[], metavar="SECTOR",
                        help="a sector whose records the forced stop may cut; also every record whose search "
                             "the model estimates past the stop cycle")
    parser.add_argument("--eye-check", action="append", default=[], choices=["trained", "recovered"],
                        help="compare every lane's delay tap with the centre of its eye at the first slot, or "
                             "a slot before the end, after the disturbance's recovery")
    parser.add_argument("--latency", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="record start window in core cycles after the mark's launch, "
                             "by default LATENCY to LATENCY + 8")
    args = parser.parse_args()
    try:
        links, records, events, info = load_case(args.case_dir)
        schedule = Schedule(events, info, links, args.start_delay)
        if not 0.0 <= args.jitter <= JITTER_LIMIT:
            raise ScheduleError(f"lane jitter {args.jitter:.0f} ps outside 0 to {JITTER_LIMIT:.0f} ps")
        schedule.jitter = args.jitter
        schedule.jitter_seed = args.jitter_seed
        schedule.skew = args.skew
        check_frames(schedule, links)
        if "search_end" in json.dumps(info.get("event_list", [])) or args.cut:
            from cut_counts import CutError, cut_lines
            try:
                for line in cut_lines(args.case_dir, args.cut):
                    schedule.add(line)
            except CutError as error:
                raise ScheduleError(str(error))
        SCENARIOS[args.scenario](schedule, args)
        for when in args.eye_check:
            schedule.eye_check(when)
        if args.latency:
            schedule.add(f"latency {args.latency[0] * SYMBOL:.3f} {args.latency[1] * SYMBOL:.3f}")
        args.output.parent.mkdir(parents=True, exist_ok=True)
        schedule.write(args.case_dir.resolve(), args.output)
    except (ScheduleError, OSError, ValueError) as error:
        sys.exit(f"schedule.py: {error}")


if __name__ == "__main__":
    main()
