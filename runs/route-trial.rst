Trial of the clock-tree and global-route stages
===============================================

Run ``route-trial`` developed the clock-tree and global-route stages on a copy
of the ``place-2`` database (the RTL of commit ``d447fa6`` without its reset
change), by calling the flow's steps directly with 4 threads. It decided two
settings that are in the flow now.

- Global route with the platform's 25% layer adjustment ended after 30 rounds
  with an overflow of 2 (one gcell on M6, one on M7) and stopped (GRT-0116)
  after 49.5 minutes. The adjustment is stored in the database at the
  floorplan, so the route stage's own hook now sets 15%, and the stage allows
  a few overflowing gcells to reach the detailed router. The second global
  route had no overflow, 1,281,387 um of wire and 32.9% usage.
- Setup repair after the tree, uncapped, cycled over the same endpoints for
  over 15 minutes without gain, so it is capped at 1,000 iterations.

The clock tree of this trial showed the same fault as ``cts-1``: the clock
gates' inputs at about 200 ps and the registers at 350 to 480 ps, with 18,035
hold buffers added and setup at -53.2 ps on register inputs after repair.
Setup repair at global route took the worst slack from -131.0 to -65.6 ps.
Hold repair at global route and detailed routing had not finished when this
record was written, so there is no DRC count.

Two further findings for the next run:

- The flow's mode times ``scan_en`` at the core period into about 23,000 scan
  enables, which misses by up to 342 ps once the tree adds its latency. The
  sign-off modes never time this path (func holds ``scan_en`` at 0, shift runs
  at 10 ns), so the hooks lift its setup check during repair and restore it.
  A setup false path on ``scan_en`` in the flow mode of the constraints would
  say the same once.
- Scan chains that hop between gated branches need a hold buffer on most SI
  pins. Ordering each chain by clock branch before location would remove most
  of them.
