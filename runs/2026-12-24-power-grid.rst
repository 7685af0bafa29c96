Power grid for the drop budget
==============================

The third whole sign-off left the static drop at 11.3% on VDD and 9.4% on VSS against 2.4%.
Its current and voltage files showed two causes. Every bump fed its strap at one 1.6 um point,
so the current crowded into a 1.6 um M9 strap and spread through a mesh of 1.6 um straps at a
10.8 um pitch (15% of each layer for each net): the drop was 35 to 50 mV over most of the core,
even far from the macros. The bump list had also been generated for an earlier, smaller core.
On top of that the count macros, at 11.6 mA each on 8.4 x 28 um, had one or two M5 pairs over
them, and their current went through a few V4 cuts and five-row stacks to M8.

The grid in the plan's power grid section follows from the drop budget there. M8 and M9 carry
2 um straps at a 6 um pitch for each net, the widest and densest that the deck allows, and each
bump feeds every strap of its net under its pad. The count macros get M5 straps every 0.54 um
and an M6 and M7 ladder to the mesh. All runs below are ``signoff run ... --only power,ir``, each
with its own ``--out``, at the workload power of about 185 mW.

Trial A put the new grid on the third sign-off's routed database (the grid replaced, signals
as routed), so that only the grid changed. VDD met the limit. VSS missed it at the top row
between the count macros:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.5373 % (at most 2.4), 17.8 mV at macro_clock_buffer_2 (182.412, 200.34)

The row's rail at y = 200.34 um rose linearly from 12.1 mV in the middle to 17.7 mV at both
macro edges. The macro clock buffers and hold buffers sit at those ends, and the nearest M5 pair
on the core's 5.4 um pattern was 3.7 um and 4.4 um from the macros' inner edges. A 2 um halo of
the macro grid over those rows was refused by the grid tool, since a macro grid's halo may not
overlap rows (PDN-0008). The core's M5 pattern is instead aligned to the west count macros'
inner edge, which puts a pair 1 um from it and 1.4 um from the east macros' inner edge. A pair
1.2 um away lost its M2 vias beside two entry macros (PDN-0195), and 1 um lost none.

Trial B is the whole flow with the grid of ``7447dc9`` on the previous RTL (CAM_DEPTH 48, the
RTL of ``f947cf6``), so it is a real routed layout:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 256 points of power.sources; VSS at the 256 points of power.sources
   figures: power_mw=184.98

.. list-table::
   :header-rows: 1

   * - Figure
     - Third sign-off
     - Trial A (grid only)
     - Trial B (routed)
     - Trial B, array moved by half a pitch
   * - VDD worst
     - 78.9 mV, 11.28%
     - 10.0 mV, 1.43%
     - 10.8 mV, 1.54% (a BIST flop at (210.4, 172.0))
     - 10.3 mV, 1.48% (count macro 0)
   * - VSS worst
     - 65.6 mV, 9.37%
     - 17.8 mV, 2.54%
     - 13.85 mV, 1.98% (count macro 0)
     - 9.7 mV, 1.39% (count macro 2)
   * - Feed points a net
     - 16 and 18
     - 256
     - 256
     - 208 and 224
   * - Flow setup and hold slack (ps)
     - +21.6, +5.5 (sign-off)
     - not run
     - +15.4, +8.0 (flow)
     - same layout
   * - Global route
     - 14 edges one track over the reserve
     - not run
     - 39 edges one track over the reserve, none short of tracks
     - same layout
   * - Router violations
     - 0
     - not run
     - 0
     - same layout

In trial B the pocket's filler cells sit at a median of 11.7 mV on VSS, and count macro 0 at
13.85 mV, so the mesh from the bumps 50 um away takes 85% of the worst drop and the macro's own
path 2.1 mV. That is within the budget of the plan (12 mV and 3 mV).

Two rebuilds of trial B's commit in different build folders gave byte-identical placement
databases at every stage and the same final DEF, netlist and parasitics.

Not checked here: current density (the kit states no limit for M1 to M9), and the drop at 1.25
times the workload power, which scales with the current (2.5% for VSS at trial B's figure,
against the specification's 3%).
