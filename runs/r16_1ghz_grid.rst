R16: the grade's grid and its sign-off
======================================

R15's layout missed only the static drop on VDD, by the margin that the plan expected from 1.0's grid at
1 GHz:

.. code-block:: text

   FAIL  ir   fail drop/VDD: 2.6403 % (at most 2.5), 18.5 mV at u_decoder.u_bank_2.u_macro (225.644, 136.704)

Cause
-----

The grid was first judged on 1.0's final layout with the grade's constraints, so that sign-off's power check
ran the workload at 1 GHz with the scaled macro powers. It read VDD 2.64% at ``u_bank_2``, ``u_bank_3`` at
16.5 mV and the survivor memory at 10.3 mV, and VSS 1.71%. Sign-off's own drop analysis was then run again
with one group of layers made nearly free of resistance at a time:

.. list-table:: VDD drop at ``u_bank_2`` with one group of layers made ideal (1.0 layout at 1 GHz)
   :header-rows: 1

   * - Ideal
     - Drop left
   * - nothing
     - 18.5 mV
   * - M8
     - 5.8 mV
   * - M9
     - 9.3 mV
   * - V8
     - 16.3 mV
   * - Macro-pin stacks (V4 to V7, M5 to M7)
     - 16.4 mV
   * - Macro M4 pins
     - 16.5 mV

So the drop lay in the sideways spread through M8 and M9, not in the macro connection that R11 had mended.
The VDD bump column over the east edge sits 4 um off the die, and the last M9 strap under its pads is VSS.
Every VDD milliampere of the banks along the east edge therefore came sideways through M8 from the bump
column 40 um west. VSS behaves otherwise: its bumps reach straps over the banks, and most of its drop lies
in the macros' own connection.

Fix
---

``flow/1ghz/post_pdn.tcl`` runs 1.0's grid script and then ``flow/1ghz/post_pdn_banks.tcl``, which adds, on
M8, V8 and M9 only:

- a VDD M9 strap along the east edge, 0.632 um wide, 1.0 um from the last VSS strap as the deck wants beside
  a wide wire, running the full height of the die and added as a VDD pin,
- M8 bars up to 0.48 um tall along the VDD pins of the four path banks and the survivor memory, 0.12 um
  clear of any VSS M8, run to the die edge where a macro is flush with the core,
- V8 cuts at 0.114 um pitch from the bars to the VDD straps above and from the M8 straps to the edge strap.

.. code-block:: text

   pscch grid: a VDD strap on the east edge, 159 M8 bars on the VDD pins of 5 macros, 9202 V8 cuts added

The feed points come from ``scripts/power_sources.py --strap-width 0.6`` on the grade's final DEF, so that
the narrow strap gets its 93 points under the edge pads. Nothing lies on M1 to M7, so the M7 reservation and
the signal routing are untouched.

Two other tries were judged on the stand-in layout, with sign-off's drop analysis run directly on each: the
edge strap alone left 9.5 mV, and bars with the macro-pin stacks repeated along every VDD pin but no edge
strap, which is what the plan had in mind, left 15.5 mV (2.21%). Repeated stacks on top of strap and bars
changed nothing at the worst point (0.996% against 0.998% in sign-off's check) and would have blocked M5 to M7
over the macros, so they were left out.

R16
---

R16 is the grade rebuilt from 3b4de4d with the new grid. Synthesis and everything up to the grid are those of
R15. The layout came out nearly the same, one cell fewer:

.. code-block:: text

   floorplan     start utilization 51.80%
   cts           worst slack max 7.04, worst slack min 19.45
   route         Number of violations = 0
   finish        worst slack max 42.52 (flow's extraction)
   eco           12 input ports given back their buffer, 175 delay cells for hold margin
   leakage       54.34 uW -> 30.96 uW at TT (43.0% less); RVT 91.4%, LVT 5.8%, SLVT 2.8% of 69,462 cells;
                 worst setup +25.2 ps, hold +17.7 ps

The project's checks of the final layout (``make grade-checks``) all passed: the Vt mix, the routing layers and
the M7 tracks, the clock arrival at the port registers, the floorplan and scan targets on the placed and the
final DEF, the four-state reset check of the RTL and of the final netlist, the equivalence proof of the final
netlist with the grade's RTL, the scan shift simulation through all 16 chains (738 and 739 flops), the layer
faults, and the paths from ``sci_ready``:

.. code-block:: text

   pscch sci_ready paths: 6 endpoints, worst setup 34.8 ps at SS, worst hold 36.2 ps at FF; 4 queue clock
   gates, worst enable setup 296.1 ps at SS, 0 enables reached from sci_ready

Sign-off
--------

The record run of R16 (``signoff run signoff/pscch_1ghz.toml --record``, on the build of 3b4de4d) gave
SIGNOFF PASS, 30 checks passed, and wrote the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  ir           2 of 2 items passed
                      drop/VDD 0.94329 % (at most 2.5), 6.6 mV at clock_memory_u_decoder_u_bank_3_u_macro (218.754, 116.91)
                      drop/VSS 1.7143 % (at most 2.5), 12 mV at u_decoder.u_bank_2.u_macro (225.644, 136.32)
   PASS  drc          3 of 3 items passed
   PASS  slack        39 of 39 items passed
   SIGNOFF PASS pscch_1ghz: 30 passed; not applicable: antenna, levels, faults, record
   figures: setup_slack_ns=0.030642 hold_slack_ns=0.015962 power_mw=57.781 cell_area_um2=10162

The paths from ``sci_ready`` as sign-off timed them (``build/signoff/pscch_1ghz/timing/func/SS/sta.tsv`` and
``FF``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS (ps)
   * - ``queue_level[2]``
     - +42.6
   * - ``queue_level[1]``
     - +52.6
   * - ``queue_level[0]``
     - +60.0
   * - ``read_pointer[1]``
     - +78.0
   * - ``read_pointer[0]``
     - +79.0
   * - ``sci_valid``
     - +96.2

Hold at FF from ``sci_ready`` is +31.5 ps at ``sci_valid`` and +34.5 ps at ``read_pointer[0]``. The enables of
the queue's four clock gates have +315.5 to +392.6 ps of setup at SS, all from the core reset synchronizer,
and none is reached from ``sci_ready``. The closest output path is ``read_pointer[1]`` to ``sci_data[60]`` at
+76.9 ps.

.. list-table:: Before and after the grid
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - VDD drop
     - 2.64% (18.5 mV)
     - 0.94% (6.6 mV)
   * - VSS drop
     - 1.71% (12.0 mV)
     - 1.71% (12.0 mV)
   * - Setup at SS, sign-off
     - +31.5 ps
     - +30.6 ps
   * - Hold at FF, sign-off
     - +15.96 ps
     - +15.96 ps
   * - Placed cells
     - 69,463
     - 69,462

Not run on R16: the grid's current density, which sign-off does not judge and ASAP7's LEF has no limit for,
and any reinforcement of VSS, which has 0.79 points left to the limit.

Release run (R17)
-----------------

On a clean checkout of 291533e, ``make signoff SIGNOFF_FLAGS=--release`` built the 1.0 and grade layouts side
by side, then 1.1 on 1.0's, ran the project's checks of all three (``closure-checks``, ``floorplan-check``,
``xprop``, ``views-check``, ``layer-faults``, ``equivalence-final``, ``scan-sim``, ``eco1-checks`` and
``grade-checks``, every one passing) and the three sign-offs two at a time, in 134 minutes with at most 30 GB in
use (sampled once a minute):

.. code-block:: text

   SIGNOFF PASS pscch: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pscch_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pscch_1ghz: 31 passed; not applicable: antenna, levels, faults
   pscch sci_ready paths: 6 endpoints, worst setup 34.8 ps at SS, worst hold 36.2 ps at FF; 4 queue clock
   gates, worst enable setup 296.1 ps at SS, 0 enables reached from sci_ready

Each configuration's record check found all 16 recorded figures equal to ``runs/signoff.csv``, so the grade's
layout rebuilt from the checkout is R16's. The excerpt of the three reports is
``signoff/r17_report_excerpt.txt``, made by ``scripts/report_excerpt.py``.
