# Model statistics, 50 random hits per layer per sector, 10 z0 bins

Command `python3 tools/model_stats.py --events 250 --frame-events 0 --occupancy 50 --seed 9 --name half_occupancy` on commit 1cfebce, seed 9, 2026-12-20, 18 s, 10 z0 bins. Tables are the generated defaults (330 roads, W1 192, W3 192, M1 0, M3 1).

## Seeding

250 board events give 1000 sector events of ten tracks per sector.

| Figure | Value | Target |
|---|---|---|
| Tracks in acceptance | 9258 | |
| Seeded | 9225 | |
| Efficiency | 99.64% | at least 98% |
| Missed, referred z outside the rows | 21 (0.23%) | |
| Missed, z0 rows | 7 (0.08%) | |
| Missed, row list | 4 (0.04%) | |
| Missed, road box | 1 (0.01%) | |

| Per sector event | Mean | 99th percentile | Max | Limit |
|---|---|---|---|---|
| Layer-2 hits listed | 59.98 | 61 | 62 | 112 |
| Seeds sent | 14.20 | 21 | 23 | 64 |
| Fake seeds | 4.97 | 11 | 13 | |
| Matches | 13.97 | 20 | 22 | |
| Extraction stalls | 2.10 | 7 | 9 | 48 |
| Work units | 62.31 | 68 | 69 | 176 |
| Row-list overflow | 0.03 | 1 | 2 | |
| Layer-2 overflow | 0.00 | 0 | 0 | |
| Seed-limit overflow | 0.00 | 0 | 0 | |

Records flagged truncated: 0 of 1000. Sector events with row-list overflow: 29, with layer-2 overflow: 0, with seed-limit overflow: 0.
