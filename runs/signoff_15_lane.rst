Sign-off 15, partition: the four-word queue (superseded)
========================================================

``signoff run signoff/hunter_lane.toml -j 10 --record`` at commit e3a00ad
on the partition of 4d074cf, whose word queue took up to four words a
clock so that an end record could follow the words of its own clock. The
partition's flow ran from synthesis at eight threads in 1 minute 55
seconds. The sign-off took 15.5 minutes::

  SIGNOFF PASS hunter_lane: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record
  setup_slack_ns=0.099224 hold_slack_ns=0.011169 power_mw=5.67118
  coverage lines 99.29 %, branches 97.21 %
  mutants all 93.3 %, control 85.0 %

A first run at e3a00ad's parent failed the crossings check (11 of 13): the
scan chains of the new layout end on three other lane clock flops than the
configuration named. e3a00ad makes the entry name any lane flop as a
chain's last flop, after which crossings passed 13 of 13
(``--only crossings``, 50 s).

=================== ====================== ================
Figure              signoff_15_lane        signoff_14_lane
=================== ====================== ================
synthesized cells   28,921                 27,706
setup at SS         +99.2 ps               +98.8 ps
hold at FF          +11.2 ps               +10.5 ps
IR drop             0.12%                  0.18%
coverage            99.29 / 97.21 %        99.28 / 97.84 %
mutants (control)   93.3 (85.0) %          93.3 (85.0) %
=================== ====================== ================

What failed or went unchecked
-----------------------------

The sign-off passed, but the own utilization check missed on this
partition: 61.12% after placement (5,207.0 um2 of cells in the core of
8,519.2 um2) against the specification's 58% within 2 points. The four-word
queue cost 1,215 synthesized cells, most of them in the queue rows' wider
input selection. The partition was replaced by the deferred end record of
b47ce6e and signed off again in ``signoff_16_lane``. The branch coverage
fell because no run reached the end record's loss any more; the bench case
on lane 1 (73b2163) reaches it again.
