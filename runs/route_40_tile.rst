Route 40: SRAM taps no later than their target in the tree stage (superseded)
=============================================================================

The top of commit 1b42366 at eight threads, from the tree stage on
``route_39_tile``'s placement (synthesis and placement replayed
unchanged), in 30.6 minutes beside the partition's sign-off. The tree stage
now delays no SRAM tap past its target; every tap ended 0.0 to 12.9 ps
before it (lane 4's write tap at 327.4 ps against 339.0 ps).

================================ ================ ================
Figure                           route_40_tile    route_39_tile
================================ ================ ================
global route, edges over         14 (2 tracks)    19 (2 tracks)
ECO hold buffers by round        292, 43, 89, 17  219, 6, 52, 0
final setup at SS, flow          **-24.7 ps**     +11.2 ps
final hold at FF, flow           +6.1 ps          +6.1 ps
hold cells                       6.97%            6.87%
core insertion at SS, flow       470.8 ps         487.2 ps
latency table                    93 of 93 rows    92 of 93 rows
================================ ================ ================

The latency table passed every row, from -11.5 to +8.1 ps, around a
reference of 419.6 ps.

Setup missed at two ends, ``u_capture_output.gen_slot[0]`` and
``gen_slot[1].data[217]``, from ``u_read_path.gen_join[2].gen_slice[3]``:
the fourth ECO round's slew repair had added a chain of buffers on that
word bit, and its setup repair, timing them without wires, read +13.4 ps.
Routed, the chain's last BUFx3 drove 46.1 fF with a slew of 152.9 ps into
lane 3's join, whose AO22 then took 213.7 ps. The round is the last, so
nothing repaired it. 159ea83 adds a fifth round on the fourth's wires
(``route_41_tile``).

What failed or went unchecked
-----------------------------

The flow's setup as above. A sign-off run was started on this layout and
stopped once the miss was read; only the latency check ran to its end.
