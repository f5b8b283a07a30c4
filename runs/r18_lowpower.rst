R18 to R22: release 1.3, power recovered at 850 MHz
===================================================

Release 1.3 is the 1.1 function at 850 MHz in the 1.0 outline, pins and grid, with a clock gate on every
memory clock pin (``doc/plan.rst``, Release 1.3). R18 is its first layout, R19 the second with a reworked
memory clock step, R20 a try at an early feed for the memory gates, judged at the clock tree, R21 the final
layout with its recorded sign-off, and R22 the release run of all four configurations.

The breakdown
-------------

Sign-off's power report of the 1.0 layout of the R17 release run (``build/signoff/pscch/power`` of the clean
checkout of 291533e), summed by ``scripts/power_by_part.py``:

.. code-block:: text

   Power on the workload at TT by part
     Specification's macro figures      15.30 mW
     Four path banks                    18.82 mW
     Survivor memory                     2.42 mW
     Five LLR macros                     2.26 mW
     Registers                           6.18 mW
     Clock tree and gates                2.99 mW
     Other logic                         1.30 mW
     Sum                                49.27 mW (sign-off's total 49.27 mW)
   Memory clock and enable pins: share of cycles with a rising edge, share of time high
     u_decoder.u_bank_0.u_macro.rclk          100.00 %  50.00 %
     u_decoder.u_bank_0.u_macro.ren_in          0.92 %  18.36 %
     u_decoder.u_bank_0.u_macro.wen_in          1.27 %  15.61 %
     u_decoder.u_survivor_ram.u_macro.ce_in     2.55 %   3.90 %
     u_decoder.u_survivor_ram.u_macro.clk     100.00 %  50.00 %
     u_llr_buffer.u_llr_ram_0.u_macro.ce_in     0.60 %   1.10 %
     u_llr_buffer.u_llr_ram_0.u_macro.clk      14.07 %   7.04 %

So the plan's table held, with one reading made plain: the LLR buffer's gated clock is high 7.0% of the time
and has a rising edge in 14.1% of cycles, so its five macros are clocked in 14.1% of cycles, each enabled in
at most 1.1%. The registers' 6.18 mW split as intake 1.28, channel estimation 0.74, MMSE 0.55, each list path
0.41, the memories' read-data registers 0.38, and the rest under 0.35 a unit.

Sources and synthesis
---------------------

``lowpower/rtl.patch`` on the 1.2 copy: 14 ``pscch_memory_clock_gate`` instances (ICGx4, enable the pin's
registered access enable, test enable ``scan_en``), 10 ``read_done`` flops and 10 read-data gates
(``pscch_clock_gate``). The LLR memory gates take the LLR buffer's input clock, so that one gate, not two,
lies between the tree and each LLR macro. ``lowpower/design.patch`` sets 1,176 ps and 1.0's layout
configuration and constraints. ``lowpower/sim/`` holds the ICGx4's simulation model for the project's own
simulations; sign-off makes its own from the Liberty.

The 1.1 testbench passes on the revision's RTL, 11 of 11 runs (``make lowpower-bench``), and sign-off's
sources checks pass: lock, design (14 of 14), bench (15 of 15), coverage (97.9% lines, 95.8% branches) and
mutants (29 of 30, 17 of 20 control), with the workload's deadline at 57,408 cycles.

1.0's synthesis script needed no change. The revision's netlist has 59,343 cells and 11,839 registers, with an
estimate of -77.3 ps at ideal clocks on the path from the queue's read pointer to ``sci_data``, against 59,553
cells and -99.8 ps for 1.0's sources. Each of the 14 memory gates is kept as instantiated.

R18: first layout
-----------------

b3d6f05, ``make lowpower-leakage`` (1.0's outline through ``flow/1ghz/floorplan.tcl``, start utilization
51.94%). The first memory clock step aimed each gate's memory pin 50 ps ahead of the registers of the branch
that it was taken from, less a 90 ps gate delay, and took the first net within 40 um of the memory. No net
near the memories came early enough, so most gates fell back to their branch's root, the clock port's net,
or to the tree's first net, and the LLR gates, then behind the LLR buffer's gate, came 121 to 128 ps late. The
RTL was changed so that the LLR gates take the buffer's input clock, and the step was made to try the
best-ranked nets with the gate in place and keep the earliest. That layout's sign-off (``--only power`` and
``--only slack,electrical``):

.. code-block:: text

   PASS  power        4 of 4 items passed      figures: power_mw=30.05
   PASS  slack        39 of 39 items passed    figures: setup_slack_ns=0.033145 hold_slack_ns=0.018363
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst u_decoder.u_bank_2.u_write_gate.u_icg/CLK 0.4085 ns (at most 0.32)

The eight gates hung on the clock port's own net, which the port's BUFx4 drives over the long way to the
banks.

R19: slew at the gates, aim by the launching registers
-------------------------------------------------------

0429e52 with ``get_fanin`` in place of a command that the tool lacks (committed in 0725b80's tree). The step
passes over a net whose slew at the gate's clock pin passes 200 ps, and aims at the mean clock arrival of the
registers that launch into the memory (``get_fanin -startpoints_only``), about 210 ps at that stage, less
50 ps. The aim of about 160 ps at the memory pin lies ahead of every tap that the tree offers near the
memories once a gate's 96 to 115 ps are added, so the step kept the earliest tap tried, mostly the tree's
first net: memory pins at 198 to 313 ps against launching registers at 205 to 212 ps. Hold repair then
covered the memory inputs: 3,953 hold buffers after the tree and 1,574 after global routing, against 3,291
and 1,617 for 1.0 (R12). Full sign-off of that layout (``build/signoff/lp_full1``):

.. code-block:: text

   SIGNOFF FAIL pscch_lowpower (not signed off): 29 passed; failed: rebuilt, record
   figures: power_mw=30.049 setup_slack_ns=0.033522 hold_slack_ns=0.014826 cell_area_um2=10180

``rebuilt`` failed because ``views/lowpower`` did not yet exist, and ``record`` because ``runs/signoff.csv``
had no rows of the configuration. Everything else passed, the ``power_mw`` goal included. One gate, bank 1's
read gate, had taken the clock port's net, where its slew stayed under 200 ps. That raised the ``clk_core``
pin's load in the timing model from 5.2 to 7.5 fF (1.1) to 25.6 fF. The step now leaves a clock port's net
to the top's driver (0725b80).

R20: a feed of its own for the memory gates
-------------------------------------------

A try, judged at the clock tree stage on a build of its own: a BUFx16f beside the ``clk_core`` port and one
BUFx16f in the middle of each group of gates (three groups), each group's net tried with the rest. Through the
port's net and two buffers, the feed nets brought the memory pins to 294 to 358 ps, later than the tree's own
first nets (203 to 250 ps when tried alone), so no gate took them and the step removed the buffers again.
The feed is not kept. With three steps tried, the memory pins reach their launching registers' arrival
but not 50 ps ahead of it: a gate's delay is as long as the first two levels of the tree.

R21: final layout
-----------------

R21 is the revision rebuilt from 0725b80 (its step leaves the clock port's net to the top's driver), with
synthesis and placement as R19's:

.. code-block:: text

   floorplan     start utilization 51.92% in the 1.0 outline
   cts           memory pins at 228.8 to 269.7 ps, launching registers at 205.4 to 211.9 ps (estimate);
                 3,996 hold buffers
   global route  1,967 hold buffers
   route         Number of violations = 0
   eco           10 input ports given back their buffer, 92 delay cells for hold margin
   leakage       52.73 uW -> 33.27 uW at TT (36.9% less); RVT 93.3%, LVT 4.7%, SLVT 2.0% of 70,737 cells

The project's checks of the final layout (``make lowpower-checks``) all passed: the Vt mix, the routing
layers and the M7 tracks, the clock arrival at the port registers, the floorplan and scan targets on the
placed and the final DEF (16 chains of 739 and 740 flops), the four-state reset check of the RTL and of the
final netlist, the equivalence proof of the final netlist with the revision's RTL (EQUIVALENT, exit 0), the
scan shift simulation through all 16 chains, the layer faults, and the memory clock report of 1.0 and 1.3
at SS and FF (``make memory-clocks``). The hand-off views were built and checked (``make views``, the
abstract and both timing models agree with the block).

.. list-table:: Memory clock pins and memory inputs, 1.0 (R12's layout) against 1.3 (R21)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.3
   * - Pin arrival at SS
     - 239.8 to 299.9 ps, BUFx16f
     - 219.0 to 268.7 ps, ICGx4
   * - Pin slew at SS
     - at most 52.8 ps
     - at most 81.7 ps (macros' limit 227 ps)
   * - Lead over the launching registers' mean, SS
     - +13.7 to +82.7 ps
     - -10.8 to +16.3 ps
   * - Pin arrival at FF
     - 147.2 to 182.5 ps
     - 139.0 to 185.0 ps
   * - Lead over the launching registers' mean, FF
     - -1.0 to +40.2 ps
     - -4.1 to +30.2 ps
   * - Worst hold at the memory inputs, FF
     - +21.0 ps
     - +27.6 ps
   * - Worst setup at the memory inputs, SS
     - +648.3 ps
     - +584.7 ps
   * - Hold buffers inserted by the flow
     - 5,040
     - 6,511

.. list-table:: Each memory clock pin: arrival and lead over its launching registers (ps), and worst hold at
   its memory's inputs at FF (ps); 1.0 from R12's layout, 1.3 from R21's (``make memory-clocks``)
   :header-rows: 1

   * - Pin
     - 1.0 SS
     - 1.3 SS
     - 1.0 FF
     - 1.3 FF
     - Hold FF, 1.0 / 1.3
   * - ``u_bank_0/rclk``
     - 248.9, lead +61.0
     - 267.4, lead -10.1
     - 155.3, lead +18.6
     - 183.7, lead -3.5
     - +32.6 / +30.6
   * - ``u_bank_0/wclk``
     - 248.2, lead +61.6
     - 268.1, lead -10.8
     - 154.7, lead +19.2
     - 184.3, lead -4.1
     - +32.6 / +30.6
   * - ``u_bank_1/rclk``
     - 242.3, lead +68.3
     - 259.9, lead -5.1
     - 149.3, lead +24.3
     - 176.3, lead -0.3
     - +25.1 / +30.7
   * - ``u_bank_1/wclk``
     - 241.7, lead +68.9
     - 258.9, lead -4.1
     - 148.7, lead +24.9
     - 175.6, lead +0.5
     - +25.1 / +30.7
   * - ``u_bank_2/rclk``
     - 248.7, lead +73.9
     - 268.7, lead -8.5
     - 155.2, lead +31.5
     - 185.0, lead -2.8
     - +33.5 / +34.7
   * - ``u_bank_2/wclk``
     - 248.7, lead +74.0
     - 268.6, lead -8.4
     - 155.1, lead +31.5
     - 184.9, lead -2.7
     - +33.5 / +34.7
   * - ``u_bank_3/rclk``
     - 239.8, lead +82.6
     - 243.2, lead +16.3
     - 147.3, lead +40.1
     - 151.2, lead +30.2
     - +25.0 / +52.9
   * - ``u_bank_3/wclk``
     - 239.8, lead +82.7
     - 243.9, lead +15.6
     - 147.2, lead +40.2
     - 151.7, lead +29.7
     - +25.0 / +52.9
   * - ``u_survivor_ram/clk``
     - 259.0, lead +34.4
     - 244.6, lead +12.4
     - 157.0, lead +3.9
     - 162.5, lead +16.4
     - +27.7 / +29.3
   * - ``u_llr_ram_0/clk``
     - 299.9, lead +13.7
     - 224.4, lead +1.5
     - 182.5, lead -1.0
     - 143.9, lead +1.8
     - +24.6 / +28.6
   * - ``u_llr_ram_1/clk``
     - 299.1, lead +14.5
     - 224.2, lead +1.7
     - 181.8, lead -0.2
     - 143.7, lead +2.0
     - +24.4 / +29.5
   * - ``u_llr_ram_2/clk``
     - 294.0, lead +18.5
     - 219.0, lead +6.7
     - 177.1, lead +3.3
     - 139.0, lead +6.7
     - +23.1 / +27.6
   * - ``u_llr_ram_3/clk``
     - 294.1, lead +18.2
     - 219.9, lead +5.8
     - 177.3, lead +2.9
     - 139.8, lead +5.9
     - +21.1 / +29.2
   * - ``u_llr_ram_4/clk``
     - 297.2, lead +16.2
     - 222.2, lead +3.6
     - 180.1, lead +1.4
     - 142.0, lead +3.7
     - +21.0 / +29.4

The 24 new gate enables have +185.3 ps of setup at SS and +80.5 ps of hold at FF at worst.

The record run (``signoff run -j 8 signoff/pscch_lowpower.toml --record``) gave SIGNOFF PASS, 30 checks, and
wrote the ``pscch_lowpower`` rows of ``runs/signoff.csv``. Excerpt: ``signoff/r21_report_excerpt.txt``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed      pins, pin order and outline against 1.0's final layout
   PASS  goals        3 of 3 items passed      power_mw: 30.063 (at most 36)
   PASS  ir           2 of 2 items passed      drop/VDD 0.80429 %, 5.63 mV at u_decoder.u_bank_2.u_macro
                                               drop/VSS 0.60086 %, 4.21 mV at clkbuf_0_clk_core
   PASS  electrical   13 of 13 items passed    worst slew 0.2775 ns at u_decoder.u_bank_2.u_read_gate.u_icg/CLK
   PASS  mutants      2 of 2 items passed      29 of 30, 17 of 20 control
   SIGNOFF PASS pscch_lowpower: 30 passed; not applicable: levels, faults, record, antenna
   figures: setup_slack_ns=0.032701 hold_slack_ns=0.018443 power_mw=30.063 cell_area_um2=10227

Power by part (``scripts/power_by_part.py build/signoff/pscch_lowpower``):

.. code-block:: text

     Specification's macro figures      15.30 mW
     Four path banks                     3.59 mW
     Survivor memory                     0.22 mW
     Five LLR macros                     0.76 mW
     Registers                           5.92 mW
     Clock tree and gates                2.94 mW
     Other logic                         1.34 mW
     Sum                                30.06 mW (sign-off's total 30.06 mW)
     u_decoder.u_bank_0.u_macro.rclk           18.36 %   9.18 %
     u_decoder.u_bank_0.u_macro.wclk           15.61 %   7.80 %
     u_decoder.u_bank_2.u_macro.wclk           14.69 %   7.34 %
     u_decoder.u_survivor_ram.u_macro.clk       3.90 %   1.95 %
     u_llr_buffer.u_llr_ram_0.u_macro.clk       1.10 %   0.55 %
     u_llr_buffer.u_llr_ram_4.u_macro.clk       0.76 %   0.38 %

Every memory clock pin now has edges exactly in the cycles that its enable is high. The memories' read-data
registers draw 0.10 mW against 0.38 mW in 1.0.

Three mutants of sign-off's draw fell in the new logic and were caught: ``read_done`` of an LLR macro
inverted (``backpressure``), a survivor gate's clock stuck (``cfg_reset``), and an LLR data gate's enable stuck
at 0 (``malformed``). The four that survive are the faults that survive in 1.1: the demapper's zero-word
address (numbered 15 in this draw), and 99, 103 and 105, whose reasons stand in ``doc/design_review.rst``, row R21.

Two of the revision's own scripts are seen to fail on bad input (``make power-report-faults``,
``make memory-gate-fault``, both in ``make ci``). The step before the tree takes the cell that drives a memory
pin's net, through buffers, as that pin's gate; it stops where there is none, but it does not check that the
gate drives nothing else, so a memory left behind a unit's shared gate would pass it. In 1.3 every memory
pin's driver is its own ICGx4 (the memory clock report names it).

Not done: register gating beyond the read-data registers (``doc/plan.rst``, Release 1.3, gives the reason),
and the memory pins' 50 ps lead, which three steps did not reach (R18 to R20).

R22: release run
----------------

On a clean checkout of 1806025, ``make signoff SIGNOFF_FLAGS=--release`` built the 1.0, grade and 1.3 layouts
side by side, then 1.1 on 1.0's, ran the project's checks of all four (``closure-checks``,
``floorplan-check``, ``xprop``, ``views`` and ``views-check``, ``layer-faults``, ``equivalence-final``,
``scan-sim``, ``eco1-checks``, ``grade-checks`` and ``lowpower-checks``, every one passing, the equivalence
proofs EQUIVALENT with exit 0) and the four sign-offs two at a time, in 5,174 s (86 minutes) with at most 28 GB
in use (sampled once a minute):

.. code-block:: text

   SIGNOFF PASS pscch: 30 passed; not applicable: frozen, levels, faults, antenna
   SIGNOFF PASS pscch_eco1: 31 passed; not applicable: levels, faults, antenna
   SIGNOFF PASS pscch_1ghz: 31 passed; not applicable: levels, faults, antenna
   SIGNOFF PASS pscch_lowpower: 31 passed; not applicable: levels, faults, antenna
   figures: power_mw=30.063 setup_slack_ns=0.032701 hold_slack_ns=0.018443 cell_area_um2=10227

Each configuration's record check found all 16 items equal to ``runs/signoff.csv``, so the 1.3 layout rebuilt
from the checkout is R21's, and 1.0, 1.1 and 1.2 are as released. The excerpt of the four reports is
``signoff/r22_report_excerpt.txt``, made by ``scripts/report_excerpt.py``.
