#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# The stand-in's record leaves its pins one core cycle after its countdown, so at 951 cycles the first
# seed symbol is 7,999.0 ns after the mark's launch and at 952 cycles 8,007.3 ns.
AT_BAR = ["+echo_latency=951"]
OVER_BAR = ["+echo_latency=952"]
WIDE_WINDOW = ["--latency", "930", "960"]

# name, case, scenario, schedule options, expected outcome, stand-in options, a line the log must hold
SELFTEST = [
    ("echo_clean", "standin", "normal", [], "pass", [], r"(echo_board: link\d 24 good frames, 0 bad frames\n){6}"),
    ("echo_crc_error", "standin", "crc_error", [], "pass", [], r"echo_board: link0 23 good frames, 1 bad frames"),
    ("echo_flip", "standin", "normal", [], "fail", ["+echo_fault=flip"], r"symbol \d+ of \d+ is"),
    ("echo_late", "standin", "normal", [], "fail", ["+echo_fault=late"], r"record start latency .* differs"),
    ("echo_drop", "standin", "normal", [], "fail", ["+echo_fault=drop"], r"no record received"),
    ("echo_swap", "standin", "normal", [], "fail", ["+echo_fault=swap"], r"event number does not advance"),
    ("echo_seed_late", "standin", "normal", [], "fail", ["+echo_fault=seed_late"],
     r"first seed symbol latency .* differs"),
    ("echo_seed_at_bar", "standin", "normal", WIDE_WINDOW, "pass", AT_BAR, r"first seed symbol 7999\.0"),
    ("echo_seed_over_bar", "standin", "normal", WIDE_WINDOW, "fail", OVER_BAR,
     r"first seed symbol latency .* over the specification's 8000 ns"),
    ("echo_cut", "standin", "normal", [], "pass", ["+echo_sent=sent_cut"], r"cut record accepted"),
    ("echo_cut_nonprefix", "standin", "normal", [], "fail", ["+echo_sent=sent_nonprefix"],
     r"not a cut of the model's record: seed 0 differs"),
    ("echo_cut_counters", "standin", "normal", [], "fail", ["+echo_sent=sent_counters"],
     r"not a cut of the model's record: 1 seeds built after 3 finished hits"),
]

# Lane jitter cases. The first marks come 40 us later than in the other cases, so that a power-up training
# as slow as the one after a return still ends before the first slot. Each stop length puts the deadline 100 us after the
# return between a slot's mark and the stopped link's frame of that slot (the mark is 99.95 us after the
# link's return, and 99.6 us after the core PLL lock that LED 0 shows after the reference returns), so
# the first slot that must be exact is the last one that starts within the 100 us.
LANE_JITTER = ["--start-delay", "120000", "--jitter", "300", "--skew", "0", "0", "0"]
JITTER_LINES = r"(?s)(?=.*tb_top: lane jitter 300 ps peak to peak)(?=.*window [^\n]* after the disturbance ended)"

# Base cases of the directed runs: light events, events at full occupancy (frames up to 672 symbols), and
# events at full occupancy whose frames open with 35 to 63 layer-3 words that alternate on one edge of
# every pair as idle does
DIRECTED = {"directed": [], "directed_full": ["--random", "102"], "directed_mimic": ["--random", "102", "--mimic"]}

# At full occupancy the reference stops 5 us into a slot, after the longest record of the slot before
# has left, because a record on its way is cut by the stopped clock. The link stop's length puts a
# slot's mark 93 us after the return and the next one past the 100 us.
FULL_OCCUPANCY = LANE_JITTER + ["--offset", "5000"]

# Every lane's tap against the centre of its eye at the first slot, after the training at power-up in
# idle, and a slot before the end, after a training with frames passing
EYE_CHECKS = ["--eye-check", "trained", "--eye-check", "recovered"]
EYE_LINES = r"(?=(?:.*?tb_top: eye check at ){2})"

# Link 2 stops as in link_stop_eye_centre and again in the middle of the delay sweep of its
# retraining, once between two slots' bursts of windows and once inside a burst.
# Each second stop is long enough for the monitor of the link clock to reset the link domain.
RESTOP = LANE_JITTER + ["--link", "2", "--after-frame", "20", "--length", "21450"] + EYE_CHECKS
RESTOP_LINES = JITTER_LINES + EYE_LINES + r"(?=.*tb_top: sweep check: link 2 at [^\n]* is in its delay sweep)"

CI = [
    ("short_frames", "ci", "normal", []),
    ("decoy_row", "decoy_row", "normal", []),
    ("store_reuse", "store_reuse", "normal", []),
    ("dense_budget", "dense_budget", "normal", []),
    ("extra_and_missing_mark", "marks", "normal", []),
    ("lost_link", "lost_link", "normal", []),
    ("late_start", "late_start", "normal", []),
    ("allowance", "allowance", "normal", []),
    ("binner_burst", "binner_burst", "normal", []),
    ("l2_last", "l2_last", "normal", ["--cut", "2"]),
    ("forced_stop", "forced_stop", "normal", ["--cut", "3"]),
    ("skewed_links", "skewed_links", "normal", []),
    ("late_section", "late_section", "normal", []),
    ("tail_burst", "tail_burst", "normal", []),
    ("band_ends", "band_ends", "normal", []),
    ("format_error", "format_error", "normal", []),
    ("bad_header", "bad_header", "normal", []),
    ("crc_error", "directed", "crc_error", []),
    ("link_loss_and_return", "directed", "link_loss", ["--link", "3"]),
    ("frame_at_link_return", "directed", "link_loss", ["--link", "0", "--gap", "20"]),
    ("ref_loss_in_phase", "directed", "ref_loss", ["--phase", "0"]),
    ("ref_loss_half_period", "directed", "ref_loss", ["--phase", "12.5"]),
    ("ref_loss_spy_record_open", "directed", "ref_loss", ["--index", "8", "--offset", "5000", "--length", "5000"]),
    ("mark_shift", "directed", "mark_shift", []),
    ("system_reset_alone", "directed", "osc_loss", []),
    ("rgmii_rx_reset_alone", "directed", "rxc_loss", []),
    ("ref_stop_lane_jitter", "directed", "ref_loss", LANE_JITTER + ["--length", "24500", "--jitter-seed", "1"],
     JITTER_LINES),
    ("link_stop_lane_jitter", "directed", "link_stop",
     LANE_JITTER + ["--link", "0", "--after-frame", "20", "--length", "18450", "--jitter-seed", "2"], JITTER_LINES),
    ("ref_stop_full_occupancy", "directed_full", "ref_loss", FULL_OCCUPANCY + ["--length", "20000", "--jitter-seed", "3"],
     JITTER_LINES),
    ("link_stop_full_occupancy", "directed_full", "link_stop",
     LANE_JITTER + ["--link", "2", "--after-frame", "20", "--length", "21450", "--jitter-seed", "4"], JITTER_LINES),
    ("ref_stop_eye_centre", "directed_mimic", "ref_loss",
     FULL_OCCUPANCY + ["--length", "20000", "--jitter-seed", "5"] + EYE_CHECKS, JITTER_LINES + EYE_LINES),
    ("link_stop_eye_centre", "directed_mimic", "link_stop",
     LANE_JITTER + ["--link", "2", "--after-frame", "20", "--length", "21450", "--jitter-seed", "6"] + EYE_CHECKS,
     JITTER_LINES + EYE_LINES),
    ("link_restop_eye_centre", "directed_mimic", "link_stop",
     RESTOP + ["--second-after", "22000", "--second-stop", "1000", "--jitter-seed", "7"], RESTOP_LINES),
    ("link_restop_in_window", "directed_full", "link_stop",
     RESTOP + ["--second-after", "19500", "--second-stop", "500", "--jitter-seed", "8"], RESTOP_LINES),
]

# Cases that need the host and run with the host cases, listed so the summary names where they are
ELSEWHERE = [
    ("host_access_after_system_reset", "make tb-host-cases"),
]


MADE = {}


def case_dir(name, build):
    if name not in MADE:
        MADE[name] = make_case(name, build)
    return MADE[name]


def make_case(name, build):
    if name == "standin":
        path = build / "cases" / "standin"
        subprocess.run([sys.executable, str(HERE / "standin_case.py"), str(path)], check=True)
        return path
    committed = ROOT / "tests" / "cases" / name
    if committed.is_dir():
        return committed
    if (pathlib.Path(name) / "case.json").is_file():
        return pathlib.Path(name).resolve()
    generated = build / "cases" / name
    if name in DIRECTED:
        command = [sys.executable, str(HERE / "directed_case.py"), str(generated)] + DIRECTED[name]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"cannot make the directed case: {result.stderr.strip() or result.stdout.strip()}")
        return generated
    raise RuntimeError(f"no case {name} in tests/cases")


def run_one(name, case, scenario, options, simulator, build, extra):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    cases = case
    schedule = folder / "schedule.txt"
    command = [sys.executable, str(HERE / "schedule.py"), str(cases), str(schedule), "--scenario", scenario]
    result = subprocess.run(command + options, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(result.stderr.strip() or "schedule.py failed")
    command = [str(simulator), f"+schedule={schedule}", f"+case={name}"] + extra(cases, schedule)
    with open(folder / "sim.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=900)
    text = (folder / "sim.log").read_text()
    lines = [line for line in text.splitlines()
             if "ERROR" in line or " NOTE " in line or "%Error" in line or line.startswith("tb_top: window")
             or " PASSED" in line or line.startswith(("tb_top: lane jitter", "tb_top: eye check", "tb_top: sweep check"))]
    return result.returncode, lines, text


# The stand-in skips the marks ahead of the first event slot
def marks_before_first_event(schedule):
    marks, first = [], None
    for line in schedule.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "mark":
            marks.append(float(fields[1]))
        elif fields and fields[0] == "event" and first is None:
            first = float(fields[2])
    return sum(1 for t in marks if t < first)


def main():
    parser = argparse.ArgumentParser(description="Run top-level testbench cases and count the results.")
    parser.add_argument("suite", choices=["selftest", "ci", "one"])
    parser.add_argument("--simulator", type=pathlib.Path, required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--case", default="ci")
    parser.add_argument("--scenario", default="normal")
    parser.add_argument("--option", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--only", action="append", default=[], metavar="NAME",
                        help="run only the named cases of the suite")
    args = parser.parse_args()

    if args.suite == "selftest":
        runs = list(SELFTEST)
    elif args.suite == "ci":
        runs = [(n, c, s, o, "pass", [], p[0] if p else None) for n, c, s, o, *p in CI]
    else:
        options = [word for option in args.option for word in option.split()]
        runs = [(f"{pathlib.Path(args.case).name}-{args.scenario}", args.case, args.scenario, options, "pass", [], None)]
    unknown = sorted(set(args.only) - {run[0] for run in runs})
    if unknown:
        sys.exit(f"run_cases.py: no case {', '.join(unknown)} in the {args.suite} suite")
    if args.only:
        runs = [run for run in runs if run[0] in args.only]

    def extra_for(standin):
        def extra(cases, schedule):
            if args.suite != "selftest":
                return []
            return [f"+echo_dir={cases}", f"+echo_first_mark={marks_before_first_event(schedule)}"] + standin
        return extra

    # Generated cases are made once, before the runs start in parallel
    for case in sorted({run[1] for run in runs}):
        try:
            case_dir(case, args.build)
        except (RuntimeError, OSError, subprocess.SubprocessError) as error:
            MADE[case] = error

    def prepared(case):
        made = MADE[case]
        if isinstance(made, Exception):
            raise RuntimeError(str(made))
        return made

    # A run that must fail counts only when it fails for its own reason, and a run that must pass
    # only when its log shows the check that it exercises
    def execute(run):
        name, case, scenario, options, expected, standin, pattern = run
        started = time.monotonic()
        try:
            code, lines, text = run_one(name, prepared(case), scenario, options, args.simulator, args.build,
                                        extra_for(standin))
        except (RuntimeError, OSError, subprocess.SubprocessError) as error:
            return name, None, [], f"not run: {error}", 0.0
        outcome = "pass" if code == 0 else "fail"
        if pattern is not None and not re.search(pattern, text):
            outcome += " without the line /" + pattern + "/"
        return name, outcome, lines, "", time.monotonic() - started

    passed, failed = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(execute, runs))
    for (name, outcome, lines, problem, seconds), run in zip(results, runs):
        expected = run[4]
        if outcome is None:
            failed.append(name)
            print(f"FAIL {name}: {problem}")
            continue
        for line in lines[:8] + [line for line in lines[8:] if line.startswith(("tb_top: ", "ERROR window"))]:
            print(f"  {line}")
        if outcome == expected:
            passed.append(name)
            print(f"ok   {name} ({outcome} as expected, {seconds:.1f} s)")
        else:
            failed.append(name)
            print(f"FAIL {name} ({outcome}, expected {expected}, {seconds:.1f} s, log {args.build / name / 'sim.log'})")

    elsewhere = ELSEWHERE if args.suite == "ci" and not args.only else []
    for name, where in elsewhere:
        print(f"ELSEWHERE {name}: runs in {where}")

    summary = f"tb-{args.suite}: {len(passed)} passed, {len(failed)} failed"
    if elsewhere:
        places = "; ".join(sorted({where for _, where in elsewhere}))
        summary += f", {len(elsewhere)} in {places}"
    print(summary)
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
