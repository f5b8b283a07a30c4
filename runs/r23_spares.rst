R23 to R25: release 1.4, spare cells for metal-only fixes
=========================================================

Release 1.4 is release 1.3 with groups of spare cells over the standard-cell area (``doc/plan.rst``, Release
1.4). R23 is the spare step tried at global placement, five times, R24 the final layout with its first and its
recorded sign-off, and R25 the release run of all five configurations.

R23: the spare step at placement
--------------------------------

Each try ran the revision's global placement with the spare step and scan stitching in its hook, and the
detailed placement after it, on 1.3's netlist and first stages (``make spares-place``, about 30 s). The figures
are the step's report in ``3_3_place_gp.log`` and, for the cover, the spare check's measure on the legalized
``3_place.def``. Tries A to D were not kept.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 12 14 18

   * - Try
     - Lattice and fine set
     - Groups
     - Spare area
     - Share of cells
     - Worst cover
   * - A
     - 6 rows (15.6 um to the south and north edges), fine sites with at least 8 control cells
     - 78
     - 217.2 um2
     - 2.2%
     - 32.1 um (step's report, to the farthest corner of a group)
   * - B
     - 6 rows, fine sites with at least 100 control cells
     - 60
     - 167.1 um2
     - 1.7%
     - 29.0 um at ``output122`` on the south edge, to a group's farthest cell
   * - C
     - 7 rows (3.6 um to the edges), fine share 0.25, groups added for the cover to 22 um, measured to the
       farthest corner of a group
     - 77
     - 214.4 um2
     - 2.2%
     - 20.4 um, to a group's farthest cell
   * - D
     - as C, measured to the centre of a group
     - 72
     - 200.5 um2
     - 2.05%
     - 22.3 um, to a group's centre
   * - E
     - as D, cover target 23.5 um (a 1.5 um margin for legalization)
     - 68
     - 189.4 um2
     - 1.94%
     - 22.8 um at ``input47`` on the west edge, to a group's centre

A was over the share of 1.0% to 2.0%: 26 fine sites, since the control units' cells lie among the decoder's
and the front end's and a small count finds them almost everywhere south of the LLR macros. B met the share but
left the south edge's port buffers 29 um from a group, because 6 rows of a 24 um lattice leave 15.6 um to each
edge. C took 7 rows and a fine set at a quarter of the mean density (93 control cells a square), but measuring to
a group's farthest cell added nine groups along the west and east edges, where every other row ends 17.8 um
short. D measured to a group's centre and added four groups for three west-edge inputs at 23.2 to 23.4 um and one
output at the east edge, which put the share just over 2.0%. E keeps the 25 um limit with a 1.5 um margin (average displacement in legalization was
0.2 um), and adds one group: the site over the survivor memory moves west, which leaves ``output231`` on the
east edge 25.9 um from every group at global placement.

.. code-block:: text

   pscch spares: output231 at (229.716, 40.120) lies 25.87 um from every group: a group is added beside it
   pscch spares: 67 coarse and 5 fine sites (at least 93 control cells in a fine square, 0.25 of the mean 371.3)
   pscch spares: 68 groups (52 at free sites, 15 moved, 1 added for the cover), 5 sites dropped
   pscch spares: 1564 cells, 189.365 um2, 1428 dont_touch, at most 22 loads on a tie
   pscch scan: 11967 flops in 16 chains, lengths 748 748 748 748 748 748 748 748 748 748 748 748 748 748 748 747

Two fixes came up on the way. The step first put the spare flops' scan enable on the most common SE net, but
timing-driven placement had already buffered ``scan_en``, so that net was a buffer's (FLW-0041). The spare flops
now take the port's net, and the stitcher rebuilds the scan enable tree over every SE pin. The clock pin was
first left open, because the step skipped pins whose signal type is CLOCK, and the stitcher stopped with
FLW-0010; the step now connects every input but the supplies.

The placed design of E passes the flow checks, the floorplan and scan targets (functional utilization 53.06%,
spares 1.94% of the functional cell area adding 0.55 points, 11,967 scan flops in chains of 747 and 748 with 4
to 14 spare flops each), the spare check (68 whole groups, every input on its group's tie, every output open,
supplies and dont_touch from the database, every spare flop on a chain and on ``clk_core``, cover 22.76 um) and
the scan shift simulation through all 16 chains. Its faults fail as they must (``make spares-faults``):

.. code-block:: text

   group_removed: FAIL spare groups numbered g01 to g68 without a gap (67 groups; group missing: g35)
   input_on_rail: FAIL every spare gate input and spare flop D on a tie net of its own group (2923 pins; not on a tie: spare_g35_nand2_1/A on VSS)
   flop_off_chain: FAIL every spare flop on a scan chain (135 of 136; off a chain: spare_g35_sdff_1)
   dont_touch_cleared: FAIL dont_touch on every spare gate and tie and on no spare flop (1427 set, 136 flops; wrong: spare_g35_nand2_1 dont_touch 0)
   spares_renamed: FAIL spare cells 91.9 um2 (759 cells in 33 groups), 0.93% of the functional cell area within 1.0% to 2.0%, adding 0.27 points (utilization 53.61% with them)
   spare_unchained: FAIL every scan flop in a chain (11966 of 11967, spare 135 of 136)

.. figure:: ../doc/spares_placed_1.4.png

   The 68 spare groups (red, each drawn 1.5 um larger than it is) on the placed design of E; the grey blocks
   are the ten memories. The light areas north-west and north-east of the LLR macros hold little logic, as in
   1.3, and take their groups at the lattice's spacing.

The picture shows every group whole and in rows, the blocked sites of the LLR band moved into the channels
between the macro pairs and beside them, and no cluster of cells pushed aside: legalization moved cells by
0.2 um on average, as for 1.3.

R24: final layout
-----------------

Try E went on through the tree, routing, the hold ECO and leakage recovery as for 1.3, unchanged, in about four
minutes:

.. code-block:: text

   cts           memory gates hung as in 1.3; 3,908 hold buffers
   global route  1,066 hold buffers
   route         Number of violations = 0
   eco           10 input ports given back their buffer, 55 hold buffers, 120 delay cells for hold margin
   leakage       53.13 uW -> 30.19 uW at TT (43.2% less); RVT 94.4%, LVT 4.1%, SLVT 1.6% of 70,795 cells

Global routing read much as for 1.3: 17.95% of the tracks in use (1.3: 17.78%), overflow on 164 gcell edges
after the congestion passes, nearly all on M6 (1.3: 186), and the tightest area at (106.0, 71.8) um, in the
channel below the LLR macros, at 93% of what detailed routing can fill (1.3: 94% at the same place). The groups
add no congestion of their own, since their inputs reach a tie within a few microns and their outputs are
open.

.. figure:: ../doc/spares_1.4.png

   The spare groups on the final layout.

No spare moved from its place in the spare step to the final layout, and no gate or tie changed its master:
leakage recovery leaves dont_touch cells alone, so the two LVT inverters of each group stay LVT. The spare list
written from the placed and from the final layout is the same.

The project's checks of the final layout (``make spares-checks``) all passed: the spare check on the placed and
the final layout (cover 22.76 and 22.98 um, the worst cell on the west edge at y = 35.5 um in both), the floorplan
and scan targets on both (functional utilization 53.06% placed and 54.13% final, spares 0.55 points more), the
Vt mix with the spares counted, the routing layers and the M7 tracks, the clock arrival at the port registers,
the four-state reset check of the RTL and of the final netlist, the equivalence proof of the final netlist with
1.3's RTL (EQUIVALENT, exit 0), the scan shift simulation through all 16
chains, the layer faults, and the memory clock report at SS and FF. The views were built and checked (the
abstract and both timing models agree with the block), and the LEF's 288 pins and the pin order equal 1.0's.

.. list-table:: 1.3 (R21) against 1.4 (R24), from sign-off and the project's checks
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Worst setup at SS, ``func``
     - +32.7 ps, ``u_decoder.op_compute[11]`` to a list path's ``alpha4``
     - +34.2 ps, ``u_chest.u_gold.x2[3]`` to ``u_chest.z_i[1][1][12]``
   * - Worst hold at FF
     - +18.44 ps, ``u_loader.dec_in_cand[14]`` to ``u_decoder.cand[12]``
     - +17.92 ps, ``u_cfg_cdc.reg_wdata[14]`` to ``u_cfg_cdc.cfg_rdata[24]``
   * - Hold buffers inserted by the flow
     - 6,511
     - 5,093
   * - Memory pins, lead over the launching registers at SS
     - -10.8 to +16.3 ps
     - +31.8 to +55.5 ps
   * - Worst hold at the memory inputs, FF
     - +27.6 ps
     - +25.5 ps
   * - Port registers' clock at SS, mean and spread
     - 242.8 ps, 58.4 ps
     - 264.2 ps, 23.2 ps
   * - Placed standard cells
     - 70,737
     - 70,795 (69,231 functional, 1,564 spares)
   * - Cell area
     - 10,227 um2
     - 10,324 um2 (10,135 functional, 189 spares)
   * - Utilization at the start, functional and with spares
     - 51.92%
     - 51.92% and 52.47%
   * - Utilization of the final layout, functional and with spares
     - 54.40%
     - 54.13% and 54.68%
   * - Power on the workload at TT
     - 30.06 mW
     - 30.44 mW (spares 0.14 mW)
   * - Static drop, VDD and VSS
     - 0.80%, 0.60%
     - 0.80% at ``u_decoder.u_bank_2``, 0.54% at ``clkbuf_2_0__f_clk_core``
   * - Vt mix, SLVT, LVT, RVT
     - 2.0%, 4.7%, 93.3%
     - 1.6%, 4.1%, 94.4%
   * - Standard-cell leakage at TT, before and after recovery
     - 52.73 uW, 33.27 uW
     - 53.13 uW, 30.19 uW

Both worst paths sit near the repair's margins, as in 1.3: setup near the 25 ps floor that leakage recovery
keeps, hold near the flow's 20 ps margin. They lie in other units than 1.3's because the cells were placed
afresh. The tree, with 136 more sinks, reaches the registers later, while the memory pins come earlier, so the
memory pins lead their registers as 1.0's did, and hold repair needed 1,418 fewer buffers.

Sign-off of the final layout ran twice. The first run (``build/signoff/spares_try1``, on the uncommitted tree
that became 82182ac) failed only ``rebuilt`` and ``record``, since neither the views nor the rows existed. The
recorded run on cccd4b0 gave SIGNOFF PASS with 30 checks (``signoff/r24_report_excerpt.txt``): power 30.443 mW,
setup +34.2 ps, hold +17.92 ps, VDD 0.80%, VSS 0.54%, mutants 29 of 30 and 17 of 20, coverage 97.9% of lines and
95.8% of branches, and the frozen pins, pin order and outline against 1.0. Sign-off needed no entry for the
spares: ``structure``, ``equiv`` and ``rtl`` pass with the spare gates' open outputs and the spare flops in the
final netlist.

Not checked: the spares' use in an actual fix, which is a later release's; the group check finds a missing
group by the gap in the numbering, so a missing last group would show only in the cover and the area.

R25: release run
----------------

A clean checkout of 8472827 with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--release`` in 121 minutes:
the five layouts (1.0, the grade and 1.3 side by side, then 1.4 from 1.3's stages), the project's checks of all
five, the views and their checks, and ``signoff run --release`` on each configuration, two at a time
(``signoff/r25_report_excerpt.txt``):

.. code-block:: text

   SIGNOFF PASS pscch: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pscch_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pscch_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pscch_lowpower: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pscch_spares: 31 passed; not applicable: antenna, levels, faults

Every configuration compared the lock and its record (16 of 16 figures within 2% of ``runs/signoff.csv``). The
1.3 and 1.4 final DEFs are byte for byte those of the working build, the 1.4 one R24's. Memory use was not
logged; ``free`` showed 20 GB in use at the one time it was read, during the first two sign-off runs.
