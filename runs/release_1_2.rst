Release 1.2: make signoff from a clean checkout
===============================================

``make signoff`` on a clean clone of commit 174890a, with ``build/`` a
link to an empty folder and ``SIGNOFF_JOBS=12``, started 2026-12-23 14:23
UTC beside a CI run of the same commit. It took 4,285 s (71.4 minutes)
and ended::

  == lane-layout: make views LEVEL=hunter_lane                      pass (108 s)
  == tile-layout: make finish LEVEL=hunter_tile                     pass (1102 s)
  == tile-bumps: make bumps-check                                   pass (1 s)
  == lane-signoff: signoff run signoff/hunter_lane.toml -j 12       pass (530 s)
     SIGNOFF PASS hunter_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  == tile-signoff: signoff run signoff/hunter_tile.toml -j 12       pass (1641 s)
     SIGNOFF PASS hunter_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  == hunter_lane-scan-shift, -xcheck, -xcheck-final, -area        pass
  == hunter_lane-timing: make own-timing-checks LEVEL=hunter_lane   pass (428 s)
  == hunter_tile-scan-shift, -xcheck, -xcheck-final, -area        pass
  == hunter_tile-timing: make own-timing-checks LEVEL=hunter_tile   pass (418 s)
  == bench-latency: make bench                                      pass (38 s)
  16 passed, 0 failed

Layouts
-------

Both layouts are those of the runs before the release, byte for byte: the
partition's ``6_final.def`` has the MD5 sum of the one that
``signoff_14_lane`` judged (f66b461a...), and the top's that of
``route_36_tile`` (2828d8bc...). Each stage ran at eight threads.

Sign-off
--------

Both levels pass, and the record check passes at both, so every recorded
figure in ``runs/signoff.csv`` was measured again with the same value.

================== ================== ==================
Figure             Partition          Top
================== ================== ==================
checks passed      28                 30
setup at SS        +98.8 ps           +31.0 ps
hold at FF         +10.5 ps           +4.6 ps (both modes)
IR drop            0.18%              VDD 1.530%, VSS 1.887%
power (TT)         5.62 mW            326.6 mW
coverage           99.28 / 97.84 %    99.38 / 98.47 %
mutants (control)  93.3 (85.0) %      93.3 (75.0) %
bench (RTL)        17.1 s             17.8 s
================== ================== ==================

The top's worst setup path runs from ``u_lane7/rec_kind[1]`` to
``u_merge.gen_copy[7].head[34]``, and its worst hold end at FF lies in
lane 7's record writer in both modes. The own checks gave the figures of
``signoff_15_tile``: flat timing setup +11.5 ps and hold +6.1 ps, the
latency table 93 of 93 rows within 15 ps, core insertion 496.9 ps.

Hand-off
--------

``make handoff-all LANE_RUN=signoff_14_lane TILE_RUN=route_36_tile`` in
the same clean clone, after the run, wrote both levels' views in 120 s,
each with a MANIFEST that names its run and the commit 174890a as a clean
tree.

What failed or went unchecked
-----------------------------

Nothing failed. The top's synthesized cells (36,329 against the ceiling
of 36,000) stay on the pending list, which the sign-off's size check,
whose bar is 54,000, does not judge. Surviving mutants are listed in
``signoff_15_tile`` and ``signoff_14_lane``.
