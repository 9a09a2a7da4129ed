from .engine import run_sector
from .framing import output_record
from .merge import merge_lanes

FLAG_EMPTY = 0
FLAG_LINK_LOST = 1
FLAG_NO_MARK = 2


def affected_sectors(lost_links, tables):
    mask = 0
    for link in lost_links:
        mask |= tables.link_sectors[link]
    return mask


def run_event(event_number, link_hits, tables, lost_links=frozenset(), flags=0, nz0=10, nrow1=8, nrow3=10,
              results=None, hits_in_time=None):
    """Records of the four sectors; results, when given, collects each sector's SectorResult.

    hits_in_time, when given, is the number of hits per link frame that reach the
    binners by the input deadline, and later hits are dropped as late.
    """
    if hits_in_time is not None:
        link_hits = [hits[:hits_in_time] for hits in link_hits]
    lanes = merge_lanes(link_hits, set(lost_links))
    lost_mask = affected_sectors(lost_links, tables)
    records = {}
    for sector in range(4):
        if flags & (1 << FLAG_NO_MARK):
            records[sector] = output_record(event_number, sector, flags | (1 << FLAG_EMPTY), [], {})
            continue
        if (lost_mask >> sector) & 1:
            record_flags = flags | (1 << FLAG_EMPTY) | (1 << FLAG_LINK_LOST)
            records[sector] = output_record(event_number, sector, record_flags, [], {})
            continue
        result = run_sector(sector, lanes, tables, nz0, nrow1, nrow3)
        if results is not None:
            results[sector] = result
        records[sector] = output_record(event_number, sector, flags | result.flags, result.seeds, result.counters)
    return records
