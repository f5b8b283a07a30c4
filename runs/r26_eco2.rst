R26 to R28: release 1.5, the deadline-missed flag in metal
==========================================================

Release 1.5 is release 1.4 with ``STATUS[10]``, deadline missed, made from 1.4's spare cells in the metal and via
masks alone (``doc/plan.rst``, Release 1.5). R26 is the fix's layout stage, tried twice, R27 the recorded
sign-off of the fixed layout, and R28 the release run of all six configurations.

R26: the fix's layout stage
---------------------------

Each try ran ``make eco2`` on 1.4's final database, rebuilt by make (its DEF's SHA-256 begins ``021594b0``):
synthesis of the gate module onto the spare masters, the cone list, and the stage in ``eco/eco2/layout.tcl``,
then the flow's report and GDS steps. The stage itself takes under a minute, detailed routing 4.4 s of it.

The first synthesis allowed every spare master and gave 49 gates, 27 of them AND2x2 and 12 OR2x2, one of each
in a group, so the fix would have spread over 27 groups. We left AND2 and OR2 out, and synthesis gave 56 gates
(25 NAND2x1, 22 NOR2x1, 8 INVx2, one AOI22x1), which both tries used.

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 12 26

   * - Try
     - Binding
     - Farthest load
     - Groups
     - Result
   * - 1
     - each gate once, in order from its inputs, to the nearest free spare of its master
     - 53.2 um
     - 10
     - routed clean; sign-off's ``frozen``, ``slack`` and ``routing`` passed (``build/signoff/eco2_try1``),
       setup +34.2 ps, hold +18.04 ps, 119 nets rerouted
   * - 2
     - as try 1, then passes in which every gate and flop gives back its spare and binds again from its bound
       neighbours, until a pass moves none (14, 2 and 0 moves)
     - 35.4 um
     - 10
     - kept as the final layout

In the first try a NOR2 of the address decode went to group 3 at x = 56 um, because the NAND2 and NOR2 spares
near the address registers had gone to gates bound before it, and its load lay 53 um away in group 13. The
passes of the second try settle each gate between neighbours that are already bound. Neither try needed a spare
buffer or inverter pair for timing, since every new path has hundreds of picoseconds to spare at global route:

.. code-block:: text

   reg_word_addr[13] (clk_cfg) -> ... -> _091352_ (1.4's OAI22) -> spare_g13_inv_3 -> spare_g18_nand2_3
       -> u_regs.reg_rdata[10]/D       max delay 1,176 ps      slack  +64.1 ps  (1.4's own path, 75 ps longer)
   u_core_reset_sync.second_stage -> ... -> u_regs.reg_rdata[10]/D   clk_core slack +189.3 ps
   u_sequencer.state[0] -> spare_g25_nor2_3 -> spare_g12_sdff_2/D   hold at FF  slack  +63.8 ps

(from the first try's report at global route, before extraction). The read data bit 10 path is 1.4's own path
through the register-port crossing, and the fix's inverter and NAND2 add 75 ps to it, inside its 1,176 ps
bound with 64 ps left.

The final binding (``runs/r26_eco2_binding.txt``, the stage's own report) uses 59 spares in 10 groups, shown
red on the layout:

.. figure:: ../doc/eco2_spares_1.5.png

   The 59 used spares between x = 50 and 135 um and y = 0 and 60 um, drawn 0.5 um larger than they are.

The stage found the cut net as 1.4's ``_043549_``, driven by ``_091352_`` (OAI22x1) with
``u_regs.reg_rdata[10]`` as its only load, and put the synchronized core reset, 83 um from the fix's middle,
behind ``spare_g32_buf_1``. It rewired 119 nets: 57 new ones and 62 of 1.4's (42 register outputs, the cut net,
the two spare flops' QN and 17 tie nets). Detailed routing ended with 0 violations after two passes, and no other
net of 1.4 changed its wiring, so the router ripped up no neighbour.

.. list-table:: Signal wiring by layer, 1.4 against 1.5 (``runs/r26_eco2_layers.txt``)
   :header-rows: 1

   * - Layer
     - 1.4
     - 1.5
     - Nets changed
   * - M1
     - no signal wire
     - no signal wire
     - 0
   * - V1
     - 261,242 vias
     - 261,303 vias
     - 119
   * - M2
     - 73,732.4 um
     - 73,806.7 um
     - 119
   * - V2
     - 293,882
     - 294,047
     - 112
   * - M3
     - 115,474.2 um
     - 115,634.0 um
     - 112
   * - V3
     - 93,167
     - 93,332
     - 80
   * - M4
     - 95,415.3 um
     - 95,783.6 um
     - 80
   * - V4
     - 33,139
     - 33,226
     - 43
   * - M5
     - 60,859.5 um
     - 61,127.9 um
     - 43
   * - V5
     - 16,805
     - 16,895
     - 32
   * - M6
     - 50,503.6 um
     - 50,734.4 um
     - 32
   * - V6
     - 11,330
     - 11,370
     - 13
   * - M7
     - 21,394.8 um
     - 21,451.1 um
     - 13
   * - V7, M8, V8, M9
     - grid only
     - grid only
     - 0

The fix changed V1 to V6 and M2 to M7. The table counts the nets' routed wires and vias from the DEFs
(``scripts/layer_changes.py``); the grid's special wires on every layer are held by sign-off's ``frozen`` check.

The project's checks of the fixed layout (``make eco2-checks``) passed: the committed list of used spares equals
the stage's; the spare check with it (59 used spares, each off its ties and with dont_touch cleared, 1,505 free
ones tied and dont_touch); its two faults, ``used_unlisted`` (``spare_g18_sdff_1`` left out) and ``free_listed``
(``spare_g40_nand2_1`` added), which fail with their own messages; the floorplan and scan targets on the routed
DEF (54.13% functional, spares 1.87%); the Vt mix; the routing layers and the M7 tracks; the clock at the port
registers (as in 1.4); the four-state reset check of the patched RTL and of the fixed netlist, in which STATUS
reads 0 after reset; the scan shift simulation through all 16 chains, whose chain report equals 1.4's; and the
equivalence proof of the fixed netlist with the patched RTL.

The proof needed the two used spare flops named as the registers they implement. With the layout's names,
``spare_g18_sdff_1`` and ``spare_g18_sdff_2``, the search for a relation between the registers ran out of its
share of the 2,400 s budget at 1,553 s and ended INCONCLUSIVE (exit 2), which the check counts as a failure.
``eco/eco2/registers.txt`` now names the RTL register of each role in the used list, the proof's netlist takes
those names, and the proof gave EQUIVALENT (exit 0) in under 3 minutes. With the two names swapped it did not
pass: the search found no relation and ended INCONCLUSIVE (exit 2) at 1,592 s, so a wrong pairing fails the
check, though as an undecided proof rather than a difference.

The fix leaves the cover of 1.4's plan behind: counted over the 58 groups whose cells are all still free, the
worst functional cell (``buf13530`` at (86.0, 2.3) um) lies 45.5 um from one. The spare check reports this and
does not hold it, since a group with a used spare is no longer whole.

R27: recorded sign-off
----------------------

The recorded sign-off ran on the layout built by c9e7841, with the views and configuration committed in 0893fb5
(``signoff run -j 4 signoff/pscch_eco2.toml --record``, ``signoff/r27_report_excerpt.txt``). It gave SIGNOFF PASS
with 30 checks in 89 minutes, beside the project's checks and two equivalence proofs, and wrote the
``pscch_eco2`` rows of ``runs/signoff.csv``:

.. code-block:: text

   pass: cells_added: 0 (at most 0)       pass: cells_removed: 0 (at most 0)
   pass: cells_moved: 0 (at most 0)       pass: cells_resized: 0 (at most 0)
   pass: nets_rerouted: 119 (at most 126)
   pass: setup_slack_ns: 0.034156 (at least 0.034156)
   pass: hold_slack_ns: 0.018039 (at least 0.017924)
   PASS  frozen       8 of 8 items passed (base_layers, pins, pin_order, outline, V7, M8, V8, M9: 0 changes)
   SIGNOFF PASS pscch_eco2: 30 passed; not applicable: levels, faults, record, antenna

.. list-table:: 1.4 (R24) against 1.5 (R27), from sign-off and the project's checks
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Worst setup at SS, ``func``
     - +34.2 ps, ``u_chest.u_gold.x2[3]`` to ``u_chest.z_i[1][1][12]``
     - the same path, +34.2 ps
   * - Worst hold at FF
     - +17.92 ps, ``u_cfg_cdc.reg_wdata[14]`` to ``u_cfg_cdc.cfg_rdata[24]``
     - +18.04 ps, ``u_decoder.u_bank_2.read_data[14]`` to a list path's ``alpha3[47]`` SI
   * - The fix's paths, setup at SS and hold at FF (``make eco2-paths``)
     -
     - +80.4 ps into ``reg_rdata[10]``, +53.3 ps into ``drain_previous``
   * - Power on the workload at TT
     - 30.44 mW
     - 30.44 mW
   * - Static drop, VDD and VSS
     - 0.80%, 0.54%
     - 0.80%, 0.54%
   * - Wire length
     - 417,406 um
     - 418,564 um
   * - Placed standard cells and cell area
     - 70,795, 10,324 um2
     - the same cells
   * - Mutants, coverage
     - 29 of 30 and 17 of 20; 97.9% lines, 95.8% branches
     - the same, with the new run ``deadline_missed``

1.4's worst hold path, from ``reg_wdata[14]``, is no longer the worst, and the new worst lies in the decoder,
away from the fix. We did not trace why the register-port path gained, since hold improved and no goal depends
on it. The four surviving
mutants are 1.4's, none of them in the fix's logic. Of eight faults planted by hand in the patched RTL, seven were
caught by ``deadline_missed`` (a clear that beats a same-cycle set, a set a cycle late, a set a cycle early,
``>=`` for ``>``, no core reset of the flag, a set on any return to IDLE and a clear on bit 9). The eighth, the
drain register without its reset, cannot be seen: the reset synchronizer holds reset for at least two core
edges, by which time ``state`` is IDLE and the register is 0 again, while the flag is held in reset throughout.

R28: release run
----------------

A clean checkout of 5f79a3c with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--release``. In 99
minutes it built the six layouts (the 1.4 and 1.5 final DEFs byte for byte those of the working build, SHA-256
``021594b0`` and ``d465ad10``), ran the project's checks of all six, which passed (``make eco2-checks`` among
them: the used list equal to the committed one, the spare check and its two faults, the fix's paths at +80.4 ps
and +53.3 ps, the four-state reset check, the equivalence proof EQUIVALENT and the scan shift with 1.4's chain
report), built and checked the views, and started the sign-offs two at a time:

.. code-block:: text

   SIGNOFF PASS pscch: 30 passed; not applicable: frozen, levels, faults, antenna
   SIGNOFF PASS pscch_eco1: 31 passed; not applicable: levels, faults, antenna
   SIGNOFF PASS pscch_eco2: 31 passed; not applicable: levels, faults, antenna
   SIGNOFF PASS pscch_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pscch_lowpower: 31 passed; not applicable: antenna, levels, faults

Each of the first two took 69 and 76 minutes beside the other, so six at two a time would have run past the
session. We stopped make's sign-off step after it had started ``pscch`` and ``pscch_eco1``, and ran the rest
with the same command line by hand on the same checkout and build, ``pscch_eco2`` first and beside them
(``signoff run -j 4 signoff/pscch_eco2.toml --release --out build/signoff/pscch_eco2_release``), then
``pscch_spares`` and ``pscch_lowpower``. ``pscch_eco2`` compared the lock and its record (16 of 16 figures
within 2% of ``runs/signoff.csv``) and met its frozen goals again (``signoff/r28_report_excerpt.txt``).

``pscch_spares`` and ``pscch_lowpower`` passed too, with their records compared, about 74 minutes after they
started beside ``pscch_eco2``.

So R28 is not a complete release run, because ``pscch_1ghz`` was not signed off in it. Its sources and settings
are unchanged since R25, where it passed, but the release bar of 1.5 asks for all six in one clean checkout, so
1.5 is not yet released. A release run of six needs about four hours at two sign-offs at a time. Three at a time
fit in memory here (29 GB in use), and took about 80 minutes each.
