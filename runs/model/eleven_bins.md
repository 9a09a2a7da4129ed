# Model statistics, 102 random hits per layer per sector, 11 z0 bins

Command `python3 tools/model_stats.py --events 250 --frame-events 0 --nz0 11 --seed 8 --name eleven_bins` on commit 1cfebce, seed 8, 2026-12-20, 33 s, 11 z0 bins. Tables are generated for 11 z0 bins (330 roads, W1 192, W3 192, M1 2, M3 2).

## Seeding

250 board events give 1000 sector events of ten tracks per sector.

| Figure | Value | Target |
|---|---|---|
| Tracks in acceptance | 9220 | |
| Seeded | 9172 | |
| Efficiency | 99.48% | at least 98% |
| Missed, row list | 22 (0.24%) | |
| Missed, referred z outside the rows | 21 (0.23%) | |
| Missed, layer-2 list | 3 (0.03%) | |
| Missed, seed limit | 1 (0.01%) | |
| Missed, road box | 1 (0.01%) | |

| Per sector event | Mean | 99th percentile | Max | Limit |
|---|---|---|---|---|
| Layer-2 hits listed | 111.94 | 112 | 112 | 112 |
| Seeds sent | 39.97 | 61 | 64 | 64 |
| Fake seeds | 30.79 | 52 | 56 | |
| Matches | 39.17 | 59 | 66 | |
| Extraction stalls | 11.24 | 25 | 32 | 48 |
| Work units | 124.11 | 139 | 147 | 176 |
| Row-list overflow | 0.53 | 3 | 5 | |
| Layer-2 overflow | 0.04 | 1 | 1 | |
| Seed-limit overflow | 0.01 | 0 | 6 | |

Records flagged truncated: 0 of 1000. Sector events with row-list overflow: 370, with layer-2 overflow: 35, with seed-limit overflow: 2.
