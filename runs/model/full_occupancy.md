# Model statistics, 102 random hits per layer per sector, 10 z0 bins

Command `python3 tools/model_stats.py --events 500 --frame-events 10000 --seed 7 --name full_occupancy` on commit cfe2d87, seed 7, 2026-12-20, 199 s, 10 z0 bins. Tables are the generated defaults (330 roads, W1 192, W3 192, M1 0, M3 1).

## Seeding

500 board events give 2000 sector events of ten tracks per sector.

| Figure | Value | Target |
|---|---|---|
| Tracks in acceptance | 18481 | |
| Seeded | 18346 | |
| Efficiency | 99.27% | at least 98% |
| Missed, row list | 68 (0.37%) | |
| Missed, referred z outside the rows | 49 (0.27%) | |
| Missed, z0 rows | 11 (0.06%) | |
| Missed, layer-2 list | 6 (0.03%) | |
| Missed, road box | 1 (0.01%) | |

| Per sector event | Mean | 99th percentile | Max | Limit |
|---|---|---|---|---|
| Layer-2 hits listed | 111.94 | 112 | 112 | 112 |
| Seeds sent | 33.64 | 51 | 56 | 64 |
| Fake seeds | 24.47 | 41 | 48 | |
| Matches | 32.98 | 49 | 55 | |
| Extraction stalls | 8.25 | 19 | 24 | 48 |
| Work units | 120.97 | 132 | 139 | 160 |
| Row-list overflow | 0.52 | 3 | 5 | |
| Layer-2 overflow | 0.04 | 1 | 2 | |
| Seed-limit overflow | 0.00 | 0 | 0 | |

Records flagged truncated: 0 of 2000. Sector events with row-list overflow: 735, with layer-2 overflow: 75, with seed-limit overflow: 0.

## Input frames

10000 full-occupancy events, six links each, seed 1007.

| Per link frame | Mean | 99th percentile | Max | Limit |
|---|---|---|---|---|
| Hits | 241.16 | 258 | 265 | 264 |
| Symbols to the last hit | 653.76 | 696 | 720 | |
| Symbols with the trailer | 661.76 | 704 | 728 | 720 |

Frames longer than the input allowance of 720 symbols: 1 of 60000, in 1 of 10000 events (0.01%). Events with a hit past the first 267 of a frame, which the binners drop as late: 0, with 0 late hits in all.
