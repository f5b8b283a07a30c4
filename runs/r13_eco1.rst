R13: ECO 1, the end-of-slot flag (release 1.1)
==============================================

R13 is ECO 1 on the released layout: the ``eco1`` variant, made by ``make eco1`` from the final database of
R12 (the ``leakage`` variant, rebuilt from the released sources). The patched RTL adds the end-of-slot flag in
bit 84 of the SCI record, and the layout stage moves the D pins of the queue's four bit-84 registers onto
new gates (``doc/plan.rst``, ECO 1). The rebuilt R12 database was byte-identical to the released one where
it was compared (the six committed views and every sign-off figure of ``pscch``), and the ECO stage gave a
byte-identical database when run twice.

.. code-block:: text

   make eco1      pscch eco1: standard-cell leakage before, 24.55 uW at TT
                  pscch eco1: pop_n read from _022262_ behind _070929_
                  pscch eco1: 26 sources, 17 of them behind a buffer of the ECO
                  pscch eco1: 50 gates and 17 branch buffers placed, the farthest gate 20.16 um from the
                              registers' middle
                  pscch eco1: 102 nets routed again
                  [INFO DRT-0199]   Number of violations = 0.
                  pscch eco1: standard-cell leakage after, 24.55 uW at TT
   frozen         pins, pin_order, outline, placement, clock_tree: 0 changes
                  cells_added=67 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=110

What the ECO added
------------------

The 50 gates come from the gate module ``eco/eco1/pscch_eco1_end_of_slot_next.sv``, synthesized alone at SS.
They sit within 20 um of the four bit-84 registers at the east edge, beside the queue. Sixteen of the 26
sources lie more than 30 um away: the twelve record-count registers in the sequencer (about 125 um west), the
extractor's three state registers and the core reset synchronizer. Each of them drives a ``BUFx4`` placed
next to it, which then drives the long branch, so the released paths of those registers see one buffer's
input and a short stub. The seventeenth buffer, a ``BUFx2``, taps the released queue's inverted pop. The
script took the wires off 102 nets (the 72 new ones, the 26 source nets and the four released D nets that lost
their load), and the router also reshaped 10 neighbouring nets, one clock leaf net among them, whose tree
cells, places and sinks stay as they were. Sign-off counts 110 nets rerouted. The released drivers of the four
D pins stay placed without a load.

Three tries before this one
---------------------------

- The first ECO copied the fan-in cones of the four registers from the patched RTL's resynthesized netlist
  (71 gates after its buffers were collapsed). The cone put nine to eleven gates between ``sci_ready`` and
  each D pin, and the placement estimate read -72.4 ps on that path. Synthesis with a later ``sci_ready``
  arrival gave the same depth, so it does not restructure for one port.
- The gate module with both pop cases worked out from registers read ``sci_ready`` behind its port buffer
  through a buffer of its own. That buffer's load slowed the port buffer, a slow ``HB4xp67`` delay cell, by
  6.6 ps, and the released paths through it lost 9.6 ps (23.73 ps against 33.35 ps in the flow's report).
  The module now reads the released queue's inverted pop, whose branch has 5 ps more slack, and the closest
  released path through the pop keeps its 1.0 slack.
- That module inverted the one-bit in-flight term inside a size cast, which widened it first, so the flag
  compared the wrong sum. Sign-off's ``equiv`` found the four bit-84 registers' next states different from
  the resynthesized RTL, and the ECO testbench failed every run with records on the final netlist (gatesim),
  while it passed on the resynthesized one. Each inversion now has its own signal at its own width, and on the
  rebuilt layout ``equiv``, the equivalence proof with the patched RTL and gatesim all pass.

Results
-------

Figures from sign-off's record run of ``pscch_eco1`` (``signoff run signoff/pscch_eco1.toml --record``: SIGNOFF
PASS, 30 passed), on the build of 0122e2d in the working tree, where only the picture scripts and this record
were not yet committed, against release 1.0's in ``runs/signoff.csv``. Leakage is the ECO stage's own report
at TT, and the worst new paths come from ``make eco1-checks`` (``build/eco1/paths.log``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R12)
     - 1.1 (R13)
   * - Setup slack, worst of ``func`` and ``shift`` at SS
     - +31.261 ps
     - +31.261 ps
   * - Hold slack, worst of both modes at FF
     - +18.526 ps
     - +18.550 ps
   * - Worst new path, setup at SS and hold at FF (into the bit-84 D pins)
     -
     - +225.6 ps and +41.5 ps
   * - Static IR drop, VDD and VSS, at ``u_decoder.u_bank_2``
     - 2.253% and 1.461%
     - 2.253% and 1.461%
   * - Power on the workload at TT
     - 49.265 mW
     - 49.266 mW
   * - Vt mix (standard cells, taps, fill and decap left out)
     - SLVT 1.8% (1,244), LVT 4.9% (3,347), RVT 93.3% (64,275)
     - SLVT 1.8% (1,249), LVT 4.9% (3,350), RVT 93.3% (64,334)
   * - Standard-cell leakage at TT
     - 24.55 uW
     - 24.55 uW (the 67 cells add less than the report's 0.01 uW step)
   * - Placed standard cells, cell area
     - 68,866, 10,136 um2
     - 68,933, 10,143 um2
   * - Wire length
     - 415,828 um
     - 417,890 um

The worst new paths come from our own timing of the final database with the layout's extraction and 5%
derates (``scripts/eco_paths.tcl``). The worst setup runs from ``sci_ready`` through the released pop and the
tap buffer to ``entry_record[372]``. Every other figure is sign-off's. The mutants (29 of 30, 17 of 20) and
coverage (97.9% of lines, 95.8% of branches) of the patched RTL equal 1.0's, and the frozen figures stay
within the bounds of ``doc/plan.rst`` (67 cells added of at most 76, 110 nets rerouted of at most 120).

Release run
-----------

On a clean checkout of 9df4088, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt 1.0 from the released
sources and the ECO on top of it, ran the project's checks on both layouts (``make eco1-checks`` among them)
and then both sign-offs side by side, at four threads each, in 72 minutes from the start of synthesis: SIGNOFF
PASS for ``pscch`` (30 checks, lock compared) and for ``pscch_eco1`` (31 checks, ``frozen`` among them). The
record run's verdict line had counted 30 for ``pscch_eco1``; its log is not kept, so which check it left out
is not known here. Every figure that ``runs/signoff.csv`` holds for
either configuration was measured as recorded. The check lines of both runs are in
``signoff/r13_report_excerpt.txt``. Memory in use, sampled once a minute, stayed at or below 29 GB of the
machine's 47 over the whole run.

Not run or not judged
---------------------

Sign-off's DRC deck drew 77 of the die's 384 windows for this layout, and the kit has no LVS deck, so the GDS's
metal was traced to the pins with no device extracted. SS and FF share one set of RC rules, and the SRAMs'
figures rest on typical, abstract views, as for 1.0. None of sign-off's 50 drawn mutants falls in the new
flag logic; planted faults in the flag (no in-flight term, no queue level, derived at the queue head) each
fail the ECO testbench. The timing models moved by up to 8.2 ps on ``sci_data[84]`` and 13 ps on the
``sci_ready`` hold arc (``doc/integration.rst``, Release 1.1).
