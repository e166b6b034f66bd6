Sign-off 18, partition: a bench that reached inside the design (failed)
=======================================================================

``signoff run signoff/hunter_lane.toml -j 6 --record --out build/lane_so18``
at commit 468a277, on the layout of ``signoff_17_lane``. The bench's top
had gained a check of each partition's record port through hierarchical
names (``dut.u_lane0.rec_valid`` and so on). It took 22.6 minutes::

  SIGNOFF FAIL hunter_lane (not signed off): 25 passed; failed: design,
  gatesim
  fail bench/inside: 40 places where the bench reaches inside the design
  fail synth/test=traffic_6g: fails from seed2: BENCH FAIL at 0.470 ns:
    lane 3: a header without a data word ahead of it on the record port

The mutants check passed at 93.3% (control 85.0%): the check killed
survivor 33. The gate-level runs start from random state, where the check
fired before any reset. ae3aacf moves the check into a bound monitor that
only ``make bench`` carries and that waits for the resets, and restores the
bench's top, so the partition's sign-off record stays ``signoff_17_lane``.
