Route 25: the APB tree's scan clock delayed (stopped, not kept)
===============================================================

In shift mode every register of the top runs on scan_clk through the mux at
the root of its functional tree. On ``route_22_tile``'s final database at
the fast corner, the APB clock's registers took scan_clk at 178 ps on
average, the core clock's at about 300 ps, and the partitions' scan clock
pins at 208 to 239 ps, their registers about 86 ps later still by the hold
arcs of their view. By what they drive, 1,734 of that run's hold cells
(168 um2) sat on shift paths from APB registers into partitions: settings
data (1,582), settings toggles (75) and status acknowledges (77).

This run, on ``route_24_tile``'s placement, put delay buffers ahead of the
APB clock mux's scan input in the tree stage until that tree's mean arrival
in shift mode reached the core clock registers' mean (on placement
estimates at the fast corner)::

  delay buffers  0: APB registers 192.6 ps, core clock registers 257.2 ps
  delay buffers  4: APB registers 258.3 ps, core clock registers 257.2 ps

After the global route's repair the hold cells by what they drive, against
``route_24_tile`` at the same stage:

=============================== ============== ==============
Driven pins                     route_24_tile  route_25_tile
=============================== ============== ==============
partitions' settings data       1,663, 163 um2 1,021, 86 um2
register D pins                 422, 33 um2    1,483, 128 um2
SRAM write data                 670, 50 um2    1,861, 146 um2
all hold cells                  9.44%          11.03%
=============================== ============== ==============

The settings data gained 77 um2, but the core clock's registers now
launched into the later APB registers, and the paths from core to APB
registers took 94 um2 more. The run was stopped in its detailed route and
the change was not kept. The partitions' late scan clock is the cause of
the settings data's hold cells, but moving one tree toward it moves the
hold onto the paths between the top's two trees.
