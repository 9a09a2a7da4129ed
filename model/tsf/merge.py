from .hits import hit_layer


def merge_pair(even, odd, layer, counters=None):
    lane = []
    for index in range(max(len(even), len(odd))):
        for hits in (even, odd):
            if index < len(hits):
                if hit_layer(hits[index]) == layer:
                    lane.append(hits[index])
                elif counters is not None:
                    counters["format_error"] = counters.get("format_error", 0) + 1
    return lane


def merge_lanes(link_hits, lost=frozenset(), counters=None):
    """Three lanes in (hit index, link number) order; a lost link contributes nothing."""
    lanes = []
    for lane in range(3):
        even, odd = 2 * lane, 2 * lane + 1
        lanes.append(merge_pair([] if even in lost else link_hits[even],
                                [] if odd in lost else link_hits[odd], lane + 1, counters))
    return lanes
