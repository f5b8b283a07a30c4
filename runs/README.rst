Runs
====

Every run of the flow that decided something is listed here, newest last, with a record of its own where it
changed the design or the scripts. Slack is at SS (0.63 V, 100 C) against the 1,176 ps period with 35 ps
uncertainty and 5% derates, as the flow estimated it at that stage, unless a record says otherwise. Cell counts
leave out taps, fill and decap. "Tree" means an uncommitted working tree on top of the named commit.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 9 9 9 9 9 8 8

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
     - Cells
   * - R1
     - tree on 78526bb
     - synthesis
     - -225.5 (ideal)
     - -149,409
     -
     -
     -
     - 10,547
     - 75,854
   * - R2
     - R1 netlist
     - detailed placement
     - +25.8 (ideal clocks)
     - 0
     -
     - none (78% worst)
     -
     -
     -
   * - R3
     - R1 netlist, d524d0f scripts
     - GDS
     - +39.6
     - 0
     - +16.0
     - 0
     - 4,796
     -
     - 86,700
   * - R4
     - tree on 5e3d7c0
     - synthesis
     - -73 (ideal)
     -
     -
     -
     -
     - 8,464
     - 60,503
   * - R5
     - tree on 5e3d7c0
     - GDS
     - +22.0
     - 0
     - 0 violations
     - 0
     - 4,409
     -
     -
   * - R6
     - da4b266
     - detailed route (extraction refused)
     - +51.6 placed, +15.4 global route
     - 0
     -
     - 0
     - 4,585 (45 shorts)
     - 8,528
     - 63,455 placed, 68,840 routed

   * - R7
     - tree on 0904e3d (54c2f43's clock hook)
     - leakage recovery
     - +37.3 after ECO
     - 0
     - shift: 6 endpoints before the shift round
     - 0
     - 0
     -
     -
   * - R8
     - IR attempts on R7, R9 and a trial grid
     - sign-off grid, power, ir
     -
     -
     -
     -
     - 0 (trial grid)
     -
     -
   * - R9
     - 54c2f43, signed with 162734d
     - full sign-off
     - +30.6 (sign-off, every mode and corner)
     - 0
     - +16.8
     - 0
     - 0
     - 10,161
     - 68,783
   * - R10
     - bc4daf2 scripts (rebuilt from synthesis)
     - leakage recovery; sign-off structure, placement, routing
     - +25.2 (flow estimate)
     - 0
     - 0 violations
     - 0
     - 0
     -
     - 68,810

   * - R11
     - 4ff8a3e (grid with repeated macro-pin stacks, scan_en free in shift)
     - full sign-off, PASS, recorded
     - +31.3 (sign-off)
     - 0
     - +16.0 (sign-off)
     - 0
     - 0
     - 10,127
     - 68,716
   * - R12
     - 999c1ab and 4f2c014, clean checkouts (ECO hold margin of efa2874)
     - release runs, PASS (4f2c014: 30 checks, lock compared); record run, PASS
     - +31.3 (sign-off)
     - 0
     - +18.5 (sign-off)
     - 0
     - 0
     - 10,136
     - 68,866

   * - R13
     - 0122e2d build (ECO 1 on R12's layout, release 1.1); 9df4088, clean checkout
     - ECO stage; sign-off of ``pscch_eco1``, PASS, recorded; release run of both, PASS (``pscch`` 30 checks,
       ``pscch_eco1`` 31, lock compared)
     - +31.3 (sign-off)
     - 0
     - +18.55 (sign-off)
     - 0
     - 0
     - 10,143
     - 68,933

   * - R14
     - R12's routed ``base`` layout, grade constraints at 1,000 ps
     - timing only
     - -148.8 (layout's extraction, 1,000 ps)
     - -125,848
     -
     -
     -
     -
     -
   * - R15
     - 14434e3 to 87749eb (grade, 1.0 grid)
     - leakage recovery; full sign-off of ``pscch_1ghz``, FAIL (structure, IR)
     - +31.5 (sign-off, 1,000 ps)
     - 0
     - +15.96 (sign-off)
     - 0
     - 0
     - 10,162
     - 69,463
   * - R16
     - 3b4de4d (grade grid)
     - full sign-off of ``pscch_1ghz``, PASS, recorded
     - +30.6 (sign-off, 1,000 ps)
     - 0
     - +15.96 (sign-off)
     - 0
     - 0
     - 10,162
     - 69,462
   * - R17
     - 291533e, clean checkout
     - release run of ``pscch``, ``pscch_eco1`` and ``pscch_1ghz``, PASS (30, 31 and 31 checks, lock
       compared, records equal)
     - +31.3 (1.0, 1.1), +30.6 (1.2)
     - 0
     - +18.53, +18.55, +15.96
     - 0
     - 0
     - 10,136, 10,143, 10,162
     - 68,866, 68,933, 69,462
   * - R18
     - b3d6f05 (1.3, first memory clock step)
     - leakage recovery; sign-off ``--only power`` and ``--only slack,electrical``, FAIL (electrical: clock
       slew at eight memory gates)
     - +33.1 (sign-off)
     - 0
     - +18.36 (sign-off)
     - 0
     - 0
     -
     - 70,110
   * - R19
     - 0429e52, tree (1.3, slew rule, launching-register aim)
     - full sign-off of ``pscch_lowpower``, FAIL (rebuilt, record: no views or rows yet); 30.05 mW
     - +33.5 (sign-off)
     - 0
     - +14.83 (sign-off)
     - 0
     - 0
     - 10,180
     - 69,839
   * - R20
     - tree on 0725b80 (1.3, feed from the clock port)
     - clock tree; not kept
     -
     -
     -
     -
     -
     -
     -
   * - R21
     - 0725b80 to e4dc467 (1.3, clock port's net left to the top)
     - full sign-off of ``pscch_lowpower``, PASS, recorded; 30.06 mW
     - +32.7 (sign-off)
     - 0
     - +18.44 (sign-off)
     - 0
     - 0
     - 10,227
     - 70,737
   * - R22
     - 1806025, clean checkout
     - release run of ``pscch``, ``pscch_eco1``, ``pscch_1ghz`` and ``pscch_lowpower``, PASS (30, 31, 31 and 31
       checks, lock compared, records equal)
     - +31.3 (1.0, 1.1), +30.6 (1.2), +32.7 (1.3)
     - 0
     - +18.53, +18.55, +15.96, +18.44
     - 0
     - 0
     - 10,136, 10,143, 10,162, 10,227
     - 68,866, 68,933, 69,462, 70,737
   * - R23
     - tree on 05d2d2a (1.4, spare step tries A to E)
     - detailed placement, judged there; E kept (68 groups, 1.94% of the cell area, cover 22.8 um)
     -
     -
     -
     -
     -
     - 9,768 and 189 of spares
     - 64,301 and 1,564 spares
   * - R24
     - 82182ac (1.4, final layout), views and record run at cccd4b0
     - full sign-off of ``pscch_spares``, first FAIL (rebuilt, record: no views or rows yet), then PASS, recorded
     - +34.2 (sign-off)
     - 0
     - +17.92 (sign-off)
     - 0
     - 0
     - 10,324, of it 189 of spares
     - 70,795, of it 1,564 spares
   * - R25
     - 8472827, clean checkout
     - release run of ``pscch``, ``pscch_eco1``, ``pscch_1ghz``, ``pscch_lowpower`` and ``pscch_spares``, PASS (30,
       31, 31, 31 and 31 checks, lock compared, records equal)
     - +31.3 (1.0, 1.1), +30.6 (1.2), +32.7 (1.3), +34.2 (1.4)
     - 0
     - +18.53, +18.55, +15.96, +18.44, +17.92
     - 0
     - 0
     - 10,136, 10,143, 10,162, 10,227, 10,324
     - 68,866, 68,933, 69,462, 70,737, 70,795

   * - R26
     - c9e7841 (1.5, the fix's layout stage, two tries)
     - ``make eco2`` on 1.4's final layout; try 1 bound once (farthest load 53.2 um), try 2 with rebinding passes
       (35.4 um) kept; ``frozen``, ``slack`` and ``routing`` of try 1 pass
     - +34.2 (sign-off, try 1)
     - 0
     - +18.04 (sign-off, try 1)
     - 0
     - 0
     - 10,324, 59 spares used
     - 70,795
   * - R27
     - c9e7841 layout, views and configuration of 0893fb5
     - full sign-off of ``pscch_eco2``, recorded: PASS, 30 checks; 0 cells added, removed, moved or resized, 119
       nets rerouted
     - +34.2 (sign-off)
     - 0
     - +18.04 (sign-off)
     - 0
     - 0
     - 10,324
     - 70,795

   * - R28
     - 5f79a3c, clean checkout
     - release run, not complete: layouts, project checks of all six and views pass; ``--release`` PASS for
       ``pscch`` (30), ``pscch_eco1`` (31), ``pscch_eco2`` (31), ``pscch_spares`` (31), ``pscch_lowpower`` (31); ``pscch_1ghz`` not run
     - +31.3 (1.0, 1.1), +32.7 (1.3), +34.2 (1.4, 1.5)
     - 0
     - +18.53, +18.55, +18.44, +17.92, +18.04
     - 0
     - 0
     - 10,136, 10,143, 10,227, 10,324, 10,324
     - 68,866, 68,933, 70,737, 70,795, 70,795

   * - R29
     - c1bc1ed sources (1.6)
     - the mend and its tests; ``make sources-fixes``: lock, design, bench, coverage and mutants pass
     -
     -
     -
     -
     -
     -
     -
   * - R30
     - tree on c1bc1ed, try 1 (1.4's settings)
     - final layout; the spare check fails at placement (72 groups, 2.05%)
     - +25.2
     - 0
     - +18.4
     -
     -
     -
     - 71,900
   * - R30
     - fd131a7, try 2 (fine spare sites at a third)
     - final layout, kept; every project check passes but the final utilization window (54.51%)
     - +25.1
     - 0
     - +19.4
     -
     -
     - 10,451
     - 71,563
   * - R30
     - tree on fd131a7, try 3a (hold margin 15 ps)
     - final layout; utilization 54.54%
     - +25.0
     - 0
     - +19.2
     -
     -
     - 10,461
     - 71,865
   * - R30
     - tree on fd131a7, try 3b (``-may_skew 0``)
     - global route; the clock tree and hold repair equal try 2's, stopped
     -
     -
     -
     -
     -
     -
     -
   * - R30
     - tree on 076a7a3, try 3c (``-max_skew 64``)
     - global route; no skew on purpose, but the clock tree and hold repair equal try 2's, stopped
     -
     -
     -
     -
     -
     -
     -
   * - R31
     - fd131a7 layout, sources of c1bc1ed, views of 9bed105
     - full sign-off of ``pscch_fixes``, recorded: PASS, 30 checks
     - +29.3 (sign-off)
     - 0
     - +18.13 (sign-off)
     - 0
     - 0
     - 10,451
     - 71,563

   * - R32
     - 6955b2b, clean checkout
     - 1.6's and 1.4's layouts rebuilt (1.6's final DEF equal to R31's), views, ``make fixes-checks`` (all but the
       utilization window) and ``--release`` of ``pscch_fixes``: PASS, 30 checks
     - +29.3 (sign-off)
     - 0
     - +18.13 (sign-off)
     - 0
     - 0
     - 10,451
     - 71,563
   * - R33
     - 29156a5, clean checkout and build
     - ``make ci`` with 1.6's flow through placement (``make fixes-ci-flow``): passed in 1,167 s, and in 936 s
       on 8478a66; early
       sign-off of ``pscch_fixes`` PARTIAL with 5 passed, placed netlist EQUIVALENT
     -
     -
     -
     -
     -
     -
     -
   * - R34
     - 1.6's RTL, ``tests/drop_wait/``
     - simulation: a dropped beat counted at most 2,569 cycles after it is taken, in eight cases
       (``runs/r33_ci_open_item.rst``)
     -
     -
     -
     -
     -
     -
     -
   * - R35
     - 882cb11
     - final layout, kept; every project check passes, utilization 54.45%
     - +25.0
     - 0
     - 0 violations
     -
     -
     - 10,430
     - 71,039
   * - R36
     - 882cb11 layout, views of 8159ee7
     - full sign-off of ``pscch_fixes``, recorded: PASS, 30 checks
     - +34.0 (sign-off)
     - 0
     - +18.59 (sign-off)
     - 0
     - 0
     - 10,430
     - 71,039
   * - R37
     - c09f5e5, clean checkout
     - 1.6's and 1.4's layouts rebuilt (1.6's final DEF equal to R36's), views equal, ``--release`` of
       ``pscch_fixes``: PASS, 30 checks
     - +34.0 (sign-off)
     - 0
     - +18.59 (sign-off)
     - 0
     - 0
     - 10,430
     - 71,039

   * - R38
     - 1.6's RTL, ``tests/tready_rule/``
     - simulation: ``s_axis_tready`` equal to the interface's list of cycles with it low in 8,440,891 cycles of
       eleven runs, and each condition left out caught (``runs/r38_tready_rule.rst``)
     -
     -
     -
     -
     -
     -
     -

Records: ``r01_first_synthesis.rst`` (R1, R2), ``r03_first_route.rst`` (R3, R5), ``r04_sizing.rst`` (R4 and
the choice of ``MMSE_CYCLES``), ``r05_first_signoff.rst`` (sign-off of R5), ``r06_routing_shorts.rst`` (R6),
``r07_clock_balance.rst`` (R7), ``r08_ir_drop.rst`` (R8), ``r09_final_signoff.rst`` (R9, R10),
``r11_ir_grid.rst`` (R11's grid), ``r12_closure.rst`` (R11, R12 and the release run), ``r13_eco1.rst``
(R13, ECO 1), ``r14_1ghz_baseline.rst`` (R14, the 1.0 layout at 1 GHz), ``r15_1ghz_first_layout.rst`` (R15, the
grade's synthesis and first layout) and ``r16_1ghz_grid.rst`` (R16, the grade's grid and sign-off, and the R17 release run) and ``r18_lowpower.rst`` (R18 to
R22, release 1.3: the power breakdown, the memory gates, the memory clock step, closure and the release run) and
``r23_spares.rst`` (R23 to R25, release 1.4: the spare step, the final layout and the release run) and
``r26_eco2.rst`` (R26 to R28, release 1.5: the fix's layout stage, its recorded sign-off and the release run) and
``r29_fixes.rst`` (R29 to R32, release 1.6: the mend and its tests, the layout's tries, the recorded sign-off and
the release run) and ``r33_ci_open_item.rst`` (R33 and R34: 1.6's flow in CI, its open item, and the wait from
taking a sample beat to counting it as dropped) and ``r35_fixes_tree.rst`` (R35 to R37: 1.6's tree at 1.4's leaf
slew, its recorded sign-off and the release run) and ``r38_tready_rule.rst`` (R38: the cycles with
``s_axis_tready`` low).
Rows R14 to R16 are timed at 1,000 ps.
