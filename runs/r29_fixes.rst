R29 to R32: release 1.6, faults mended
======================================

Release 1.6 is release 1.5's function with five faults at the register port, the sample stream and ``STATUS``
mended (``doc/plan.rst``, Release 1.6), laid out from RTL with release 1.4's settings and spare groups. R29 is
the mend and its tests, R30 the layout and its tries, R31 the recorded sign-off and R32 the release run. Every layout run here
took 5 to 6 minutes from synthesis to GDS on four threads.

R29: the mend and its tests
---------------------------

Each fault was mended in a copy of 1.5's sources and given a test in the project's testbench. Each test was
seen to fail on 1.5's RTL and to pass on the mended RTL while it was a run of its own. The bench may hold at
most twelve runs (sign-off's ``design`` check failed on 16), so each test then became a part of the run that
covers its area, started from both resets.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Fault
     - Part (run)
     - On 1.5's RTL, first error
   * - Acknowledge during a core reset, request lost
     - ``reset_request`` (``reset_step``)
     - 80 errors: ``cfg_ack rose 9.900 ns into the core reset (write of 0x000c, core reset 22.60 ns after the
       request)``, and writes of ``TIMEOUT`` reading 200000
   * - First access after both resets returns 0
     - ``reset_release`` (``reset_step``)
     - 32 errors: ``first write after resets released 2.0 ns apart (clk_cfg first) acknowledged on edge 6,
       expected edge 8 or later``, and reads of ``ID`` returning 0 on edge 5 or 6
   * - ``DEADLINE`` across the stamp clock's wrap
     - ``deadline_wrap`` (``deadline_missed``)
     - 24 errors: ``small/slot0: DEADLINE reads 1048575, the bench measured 4799 cycles``, 12 of 16 slots
   * - ``STATUS[4]`` with a newer arm pending
     - ``arm_done`` (``arm_points``)
     - 8 errors: ``small/slot2 receiving with the zero-mask arm pending: STATUS 0x00000015, arm_done should be
       0 and arm_pending 1``
   * - The close of a slot
     - ``close_pending``, ``close_timeout`` (``end_of_slot``)
     - 19 errors: ``small/slot1: STATUS 0x00000005 a few cycles after the closing beat, expected closed with
       the arm pending``, with 56 beats taken after the close in case A and 6 in case B; and 5 errors:
       ``last beat 60 cycles ahead of the slot's last cycle: STATUS 0x00000210, the timeout bit should be 0``
   * - Beats held over the boundary, aged modulo 4,096
     - ``deadline_held`` (``deadline_missed``)
     - on the mended RTL before the lap counts, 14 errors: ``carrier 1 held, finished by a beat: DEADLINE reads
       6319, the bench measured 10415 cycles``, and 7206 against 101,414 with ``STATUS[10]`` clear

The last row is a fault of the mend itself. Holding the beats behind a slot's closing beat for the next slot
meant that a stamp could wait through the old slot's whole decoding, far beyond the 12-bit stamp clock's 4,096
cycles. Plain 20-bit stamps passed the same test but lengthened the store pulse's path by eight carry bits, so
each stamp keeps an 8-bit lap count and an expired bit instead, with the subtraction still at 12 bits.

The register port's mend also changed an existing check. ``reset_step`` had accepted a write acknowledged during
the reset that read back the reset value; it now expects the written value whenever ``cfg_ack`` rose after the
assertion. A monitor in every run fails on ``cfg_ack`` rising one ``clk_cfg`` cycle or more into a core reset,
and the monitor of ``s_axis_tready`` during a core reset now skips the one edge on which ``rst_core_n`` falls
in the same time step, since the asynchronous reset reaches ``s_axis_tready`` later in that step.

With the final tests, ``make fixes-bench-on-1.5`` runs 1.6's bench on 1.5's RTL:

.. code-block:: text

   reset_step: BENCH FAIL reset_step: 117 errors, first: cfg_ack rose 7.400 ns into the core reset
   arm_points: BENCH FAIL arm_points: 10 errors, first: small/slot2 receiving with the zero-mask arm pending: ...
   end_of_slot: BENCH FAIL end_of_slot: 24 errors, first: small/slot1: STATUS 0x00000005 a few cycles after ...
   deadline_missed: BENCH FAIL deadline_missed: 49 errors, first: small/slot0: DEADLINE reads 1048575, ...
   workload, mixed, malformed, backpressure, registers, core_reset, cfg_reset, end_of_slot_reset: BENCH PASS

On 1.6's sources sign-off's function checks (``make sources-fixes``) pass: all twelve runs, 98.3% of lines and
96.3% of branches, and 29 of 30 mutants and 17 of 20 in control logic caught. The four survivors are the ones
of 1.3 and 1.4 (``doc/design_review.rst``, R21), and none of the drawn mutants falls in the mended logic. The
workload's deadline figure stays 57,408 cycles.

R30: the layout and its tries
-----------------------------

Each try ran ``make fixes-leakage`` on 1.6's sources: synthesis, the floorplan in the 1.0 outline, global
placement with the spare step and scan stitching, placement, clock tree, routing, the timing ECO and leakage
recovery, with release 1.4's settings but for the changes named. Synthesis gave 59,478 cells of 16,890.0 um2
with the macros (11,918 registers), where 1.3's sources, which 1.4 is built from, give 59,343 cells of
16,835.6 um2 (11,839 registers): the mend adds 79 registers and 54.4 um2.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Try
     - Settings
     - Spares at placement
     - Final layout
   * - 1
     - 1.4's (fine spare sites at a quarter of the mean density)
     - 72 groups, 67 coarse and 9 fine sites, 200.5 um2, 2.05% of the functional cell area: the spare check
       failed on the 2.0% budget
     - flow's worst setup +25.2 ps, hold +18.4 ps; not taken further
   * - 2
     - fine sites at a third of the mean density (``flow/fixes/config.mk``)
     - 66 groups, 2 fine sites and 2 added for the cover, 183.8 um2, 1.88%; cover 22.68 um
     - 71,563 cells, hold +19.4 ps and setup +25.1 ps in the flow; functional utilization 54.51%, above the
       plan's 54.5%: kept as the final layout
   * - 3a
     - as 2, hold repaired to 15 ps instead of 20 ps
     - as 2
     - functional utilization 54.54%: the repair after global routing put in 2,338 hold buffers against 1,846
   * - 3b
     - as 2, clock tree with ``-may_skew 0``
     - as 2
     - the same tree and the same hold repair as try 2 (stopped after routing)
   * - 3c
     - as 2, clock tree with ``-max_skew 64``, the limit that the builder's message names
     - as 2
     - no skew on purpose, but the same tree and the same hold repair as try 2 (stopped after routing)

The area that puts the final layout over 54.5% is 3.4 um2. Against 1.4's final layout, 1.6's functional cells
grow by 132.5 um2: 36.3 um2 of registers and 11.9 um2 of other synthesized logic, 69.9 um2 of hold buffers
(5,942 against 5,093) and 13.8 um2 of clock tree leaves. The hold buffers come from the repair after global
routing (1,846 against 1.4's 1,066). The clock tree differs from 1.4's: the builder kept 51 ps of the 40 ps skew
limit back for a tree with skew on purpose, where 1.4's found nothing to gain by it, and the registers see the
clock at 291.1 to 309.2 ps at CTS against 216.0 to 228.5 ps (the builder's log lines are in
``tools/README.rst``, Clock tree of release 1.6).

A smaller hold margin (3a) moved buffers from the repair after the clock tree to the repair after routing and
added area. Forbidding skew on purpose (3b) left the tree unchanged, and with the 64 ps limit that the builder's
message names (3c) it found nothing to gain by skew on purpose within 11 ps and still built the same tree, 291.1 to 309.2 ps, with the same 3,883 and 1,846 hold
buffers. The later tree therefore does not come from skew on purpose, and what makes it later than 1.4's, and
the hold repair larger, was not traced further. The final layout keeps try 2's
settings, and the utilization window stays open with its figure and cause (README, Open). Every other check of
``make fixes-checks`` passes on it: the spare check on the placed and final layout (66 groups, 1.79%, cover
22.92 um at worst), the floorplan and scan targets, the Vt mix (SLVT 2.1%, RVT 91.7%), the routing layers and M7
tracks, the four-state reset check of the RTL and the final netlist, the equivalence proof of the final netlist
with the RTL (EQUIVALENT), the scan shift simulation through all 16 chains (752 and 753 flops, 132 spare), the
layer faults and the memory clock pins.

R31: the recorded sign-off
--------------------------

``signoff run -j 4 signoff/pscch_fixes.toml --record`` ran on try 2's layout with the views of
``make fixes-views-layout`` (committed in 9bed105) and wrote the ``pscch_fixes`` rows of ``runs/signoff.csv``.
It gave SIGNOFF PASS with 30 checks in 76 minutes; ``antenna``, ``levels``, ``faults`` and ``record`` have
nothing to judge (``signoff/r31_report_excerpt.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4 (R24)
     - 1.6 (R31)
   * - Setup slack, ``func`` at SS
     - +34.2 ps
     - +29.3 ps
   * - Hold slack at FF, both modes
     - +17.92 ps
     - +18.13 ps
   * - Power on the workload at TT
     - 30.44 mW
     - 30.58 mW
   * - Static drop, VDD and VSS
     - 0.80%, 0.54%
     - 0.81%, 0.51%
   * - Placed cells, cell area
     - 70,795, 10,324 um2
     - 71,563, 10,451 um2
   * - Standard-cell leakage at TT after recovery
     - 30.19 uW
     - 31.08 uW
   * - Deadline on the workload
     - 57,408 cycles
     - 57,408 cycles

The clock reaches the port registers at 283.3 ps at SS for ``clk_core`` and 311.3 ps for ``clk_cfg`` by
sign-off's figures, 71.4 ps apart at most, which its ``clocks`` check passes. The ``frozen`` check holds the pins,
pin order and outline to 1.4's final layout, rebuilt by make.

``make fixes-checks`` fails on the final utilization window alone (R30).

R32: the release run
--------------------

On a clean checkout of 6955b2b, make rebuilt 1.6's and 1.4's layouts (``make -j2 fixes-leakage
spares-leakage``, 7 minutes) and 1.6's views. The final DEF equals R30's try 2 byte for byte (SHA-256 begins
``73c5a8b2``), and every view equals the committed one. ``signoff run -j 4 signoff/pscch_fixes.toml --release``
then gave SIGNOFF PASS with 30 checks in 79 minutes, with every recorded figure within its bound of
``runs/signoff.csv`` (``record``, 16 items) and nothing open (``signoff/r32_report_excerpt.txt``). The lock check
had no locked files beside the checkout; ``signoff lock`` passes on the working tree at the same commit. On the
same checkout ``make fixes-checks`` gave the same results as in R30, failing on the utilization window alone,
the abstract and timing-model checks of the views passed (``make fixes-views-check-layout``), and
``make fixes-bench-on-1.5`` failed the four runs and passed the eight as above.

CI (``.ci/run``, with an empty ``HOME``) passed on clean checkouts of 9bed105 and 6955b2b in 1,266 s and 1,387 s,
each with a sign-off running beside it on the same machine, and of 076a7a3 in 1,111 s, with a layout run beside
it for its first minutes.
