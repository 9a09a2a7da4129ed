import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
from tsf.board import run_event  # noqa: E402
from tsf.framing import parse_input_frame  # noqa: E402
from tsf.tables import read_sv_package  # noqa: E402


class CutError(Exception):
    pass


def cut_lines(case_dir, sectors=()):
    """Cut lines of the schedule for the records that the forced stop may cut.

    Those are every record of the given sectors and every record whose search the model estimates
    to end after the stop cycle. The model's records are rebuilt from the link files and must equal
    the case's records.
    """
    info = json.loads((case_dir / "case.json").read_text())
    stop = info.get("stop_cycle")
    tables = read_sv_package(gen_vectors.PACKAGE)
    links = [gen_vectors.read_lines(case_dir / f"link{n}.txt") for n in range(6)]
    records = [gen_vectors.read_lines(case_dir / f"record{s}.txt") for s in range(4)]
    lines = []
    for entry in info["event_list"]:
        number = entry["event"]
        ends = entry.get("search_end") or [None] * 4
        chosen = [s for s in range(4)
                  if s in sectors or (stop is not None and ends[s] is not None and ends[s] > stop)]
        if not chosen:
            continue
        link_hits, n13, lost = [], [], set()
        for link in range(6):
            symbols = links[link].get(number)
            if symbols is None:
                lost.add(link)
                link_hits.append([])
                n13.append(0)
                continue
            frame = parse_input_frame(symbols)
            link_hits.append(frame["hits"])
            n13.append(frame["n13"])
        flags = gen_vectors.FLAG_RESYNC if entry["index"] == 0 else 0
        if "missing_mark" in entry.get("flags", []):
            flags |= gen_vectors.FLAG_NO_MARK
        results = {}
        expected = run_event(number, link_hits, tables, lost_links=lost, flags=flags,
                             frame_starts=entry.get("frame_starts"), n13=n13, results=results)
        for s in chosen:
            if expected[s] != records[s].get(number):
                raise CutError(f"{case_dir.name} event {number} sector {s}: the model's record differs from "
                               "the case's")
            if s not in results:
                continue
            counts = results[s].seeds_after_each_hit()
            lines.append(f"cut {s} {number} {len(results[s].layer2)} " + " ".join(str(c) for c in counts))
    return lines
