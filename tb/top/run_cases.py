#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
LEAD_IN_MARKS = 5

# name, case, scenario, schedule options, expected outcome, fault of the stand-in
SELFTEST = [
    ("echo_clean", "standin", "normal", [], "pass", ""),
    ("echo_crc_error", "standin", "crc_error", [], "pass", ""),
    ("echo_flip", "standin", "normal", [], "fail", "flip"),
    ("echo_late", "standin", "normal", [], "fail", "late"),
    ("echo_drop", "standin", "normal", [], "fail", "drop"),
    ("echo_swap", "standin", "normal", [], "fail", "swap"),
]

CI = [
    ("short_frames", "ci", "normal", []),
    ("decoy_row", "decoy_row", "normal", []),
    ("store_reuse", "store_reuse", "normal", []),
    ("dense_budget", "dense_budget", "normal", []),
    ("extra_and_missing_mark", "marks", "normal", []),
    ("lost_link", "lost_link", "normal", []),
    ("crc_error", "directed", "crc_error", []),
    ("link_loss_and_return", "directed", "link_loss", ["--link", "3"]),
    ("frame_at_link_return", "directed", "link_loss", ["--link", "0", "--gap", "20"]),
    ("ref_loss_in_phase", "directed", "ref_loss", ["--phase", "0"]),
    ("ref_loss_half_period", "directed", "ref_loss", ["--phase", "12.5"]),
    ("mark_shift", "directed", "mark_shift", []),
    ("system_reset_alone", "directed", "osc_loss", []),
    ("rgmii_rx_reset_alone", "directed", "rxc_loss", []),
]

# Cases of parts not built yet stay in the table and are counted apart from passes and failures
NOT_RUN = [
    ("host_access_after_system_reset", "host port not built"),
]


MADE = {}


def case_dir(name, build):
    if name not in MADE:
        MADE[name] = make_case(name, build)
    return MADE[name]


def make_case(name, build):
    if name == "standin":
        path = build / "cases" / "standin"
        if not path.exists():
            subprocess.run([sys.executable, str(HERE / "standin_case.py"), str(path)], check=True)
        return path
    committed = ROOT / "tests" / "cases" / name
    if committed.is_dir():
        return committed
    generated = build / "cases" / name
    if name == "directed":
        command = [sys.executable, str(HERE / "directed_case.py"), str(generated)]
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
    command = [str(simulator), f"+schedule={schedule}", f"+case={name}"] + extra(cases)
    with open(folder / "sim.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=900)
    text = (folder / "sim.log").read_text()
    lines = [line for line in text.splitlines()
             if "ERROR" in line or "%Error" in line or line.startswith("tb_top: window") or " PASSED" in line]
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Run top-level testbench cases and count the results.")
    parser.add_argument("suite", choices=["selftest", "ci", "one"])
    parser.add_argument("--simulator", type=pathlib.Path, required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--case", default="ci")
    parser.add_argument("--scenario", default="normal")
    parser.add_argument("--option", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()

    if args.suite == "selftest":
        runs = [(n, c, s, o, e, f) for n, c, s, o, e, f in SELFTEST]
    elif args.suite == "ci":
        runs = [(n, c, s, o, "pass", "") for n, c, s, o in CI]
    else:
        options = [word for option in args.option for word in option.split()]
        runs = [(f"{args.case}-{args.scenario}", args.case, args.scenario, options, "pass", "")]

    def extra_for(fault):
        def extra(cases):
            if args.suite != "selftest":
                return []
            return [f"+echo_dir={cases}", f"+echo_first_mark={LEAD_IN_MARKS}", f"+echo_fault={fault or 'none'}"]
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

    def execute(run):
        name, case, scenario, options, expected, fault = run
        started = time.monotonic()
        try:
            code, lines = run_one(name, prepared(case), scenario, options, args.simulator, args.build,
                                  extra_for(fault))
        except (RuntimeError, OSError, subprocess.SubprocessError) as error:
            return name, None, [], f"not run: {error}", 0.0
        return name, "pass" if code == 0 else "fail", lines, "", time.monotonic() - started

    passed, failed = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(execute, runs))
    for (name, outcome, lines, problem, seconds), run in zip(results, runs):
        expected = run[4]
        if outcome is None:
            failed.append(name)
            print(f"FAIL {name}: {problem}")
            continue
        for line in lines[:8]:
            print(f"  {line}")
        if outcome == expected:
            passed.append(name)
            print(f"ok   {name} ({outcome} as expected, {seconds:.1f} s)")
        else:
            failed.append(name)
            print(f"FAIL {name} ({outcome}, expected {expected}, {seconds:.1f} s, log {args.build / name / 'sim.log'})")

    not_run = NOT_RUN if args.suite == "ci" else []
    for name, reason in not_run:
        print(f"NOT RUN {name}: {reason}")

    summary = f"tb-{args.suite}: {len(passed)} passed, {len(failed)} failed"
    if not_run:
        reasons = "; ".join(sorted({reason for _, reason in not_run}))
        summary += f", {len(not_run)} not run ({reasons})"
    print(summary)
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
