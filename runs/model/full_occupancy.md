# Model statistics, 102 random hits per layer per sector

Command `python3 tools/model_stats.py --events 500 --frame-events 10000 --seed 7 --name full_occupancy` on commit 136ddf7, seed 7, 2026-12-20, 149 s. Tables are the generated defaults (330 roads, W1 192, W3 192, M1 0, M3 1).

## Seeding

500 board events give 2000 sector events of ten tracks per sector.

| Figure | Value | Target |
|---|---|---|
| Tracks in acceptance | 18533 | |
| Seeded | 18413 | |
| Efficiency | 99.35% | at least 98% |
| Missed, row list | 102 (0.55%) | |
| Missed, z0 rows | 14 (0.08%) | |
| Missed, layer-2 list | 3 (0.02%) | |
| Missed, road box | 1 (0.01%) | |

| Per sector event | Mean | 99th percentile | Max | Limit |
|---|---|---|---|---|
| Layer-2 hits listed | 111.95 | 112 | 112 | 112 |
| Seeds sent | 33.56 | 53 | 64 | 64 |
| Fake seeds | 24.34 | 43 | 56 | |
| Matches | 32.91 | 51 | 66 | |
| Extraction stalls | 8.30 | 20 | 29 | 48 |
| Work units | 121.02 | 134 | 142 | 176 |
| Row-list overflow | 0.47 | 3 | 5 | |
| Layer-2 overflow | 0.03 | 1 | 2 | |
| Seed-limit overflow | 0.00 | 0 | 3 | |

Records flagged truncated: 0 of 2000. Sector events with row-list overflow: 699, with layer-2 overflow: 64, with seed-limit overflow: 1.

## Input frames

10000 full-occupancy events, six links each, seed 1007.

| Per link frame | Mean | 99th percentile | Max | Limit |
|---|---|---|---|---|
| Hits | 239.67 | 251 | 251 | 258 |
| Symbols to the last hit | 649.01 | 680 | 680 | 696 |
| Symbols with the trailer | 657.01 | 688 | 688 | 720 |

Frames whose last hit reaches the pins after cycle 696: 0.
