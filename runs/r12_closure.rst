R11 and R12: closure and the release run
========================================

R11 is the whole flow rebuilt with the grid of ``runs/r11_ir_grid.rst``, the shift mode with ``scan_en``
left free, and the ECO on the routed layout's own extraction. Its full sign-off passed and wrote
``runs/signoff.csv`` (``make signoff SIGNOFF_FLAGS=--record``). R12 adds the ECO's hold margin (efa2874). Its
release run rebuilt everything from a clean checkout of 999c1ab, whose sources and scripts are those of
efa2874, and ran ``make signoff SIGNOFF_FLAGS=--release``. Once R12's figures were recorded, the release run
was repeated on a clean checkout of 4f2c014, the release commit.

.. code-block:: text

   R11          SIGNOFF PASS pscch: 29 passed; not applicable: frozen, antenna, levels, faults, record
                figures: setup_slack_ns=0.031261 hold_slack_ns=0.015984 power_mw=49.264 die_area_um2=36078
   R12 release  SIGNOFF PASS pscch: 29 passed; not applicable: lock, frozen, antenna, levels, faults
                figures: setup_slack_ns=0.031261 hold_slack_ns=0.018526 power_mw=49.265 die_area_um2=36078
                         cell_area_um2=10136 wire_length_um=4.1583e+05 synth_cells=59543
   R12 record   SIGNOFF PASS pscch: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   R12 release  SIGNOFF PASS pscch: 30 passed; not applicable: frozen, antenna, levels, faults
   (4f2c014)    figures equal to runs/signoff.csv

Items closed, by cause
----------------------

The rows that R9 left open (``structure:drivers``, ``equiv:macros``, ``rtl:macros``,
``electrical:port_buffers``) came from the misnamed tie net and the lost port buffer. Both fixes were in the
scripts since R10, and R11 passes all four items, so the rows are gone.

The ECO had read the parasitics that the last sign-off run left in ``build/signoff``, whatever layout they
belonged to. On the first build of R11 those were R9's, whose nets no longer matched, so the ECO saw 37 ps of
hold misses that did not exist, put in 893 cells and left setup at +5.6 ps in the flow's estimate. The ECO now
reads the routed layout's own extraction, which uses the same RC rules, and R11 came out at +25.2 ps.

Both sign-off modes had held ``scan_en`` by case analysis, so the scan-enable tree was timed in neither. The
shift mode now leaves it free with the 40% input budget of the other scan inputs. That times every scan flop's
scan-enable pin and every clock gate's test enable, and also the capture paths at the 10 ns shift clock, the
transfers between ``clk_core`` and ``clk_cfg`` among them. The worst shift setup is +4.84 ns (the lockup latch
into the ``clk_cfg`` flops), the closest scan-enable endpoint has +5.59 ns, and shift hold equals func hold,
since the same paths bind.

Sign-off's ``rtl`` check proves 11,538 of 11,889 registers and rests 351 compare points on 64 random runs of
20,000 cycles, with no difference found. They lie in restructured arithmetic and XOR networks: the
front end's multipliers and correlators, the Gold sequence, the CRC, the loader's write data and the decoder's
bank write data. The check's SAT effort is fixed, and a run of the same miter at ten times that effort had
not finished after 20 minutes, so synthesis's restructuring is what keeps the proof open. The registers are
decided by proof all the same: ``equiv`` proves the final netlist equal to the synthesized one register by
register, where an undecided point fails, and the team's equivalence checker proves the final netlist equal
to the RTL with synthesis's own stages as hints (``make equivalence-final``, exit 0 on R11 and R12).

Mutants: 29 of 30 and 17 of 20 control mutants are caught. Survivor 25 (the intake clock gate) is caught by
the pause-timing check of ``backpressure``, which was added after the bench that R9 drew from had been built.
The four left change nothing at the ports. The demapper's late zero-word load (16) and the construction wait
for an idle decoder (103, 105) fail the front-end and decoder unit benches, and the stage-1 operand of a lane
whose result is dropped (99) cannot be seen at all (``doc/design_review.rst``, R21).

Hold margin (R12)
-----------------

R11 signed hold at +16.0 ps at FF, into ``u_decoder.u_bank_3.u_macro/waddr_in[5]``, against +16.8 ps on R9.
Our own extraction read 19.5 ps on that pin, so sign-off reads up to 4 ps closer at the path banks' pins. A
first try let hold repair keep the flow's 20 ps everywhere: 3,400 cells, and the setup floor fell to -1.2 ps,
so it was dropped. The ECO now puts a delay cell at every endpoint within 20 ps of a hold miss and every macro
input within 25 ps, where the endpoint has over 150 ps of setup slack (152 cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, func SS
     - Hold, FF (both modes)
     - Shift setup
     - Cells
     - Leakage at TT after recovery
   * - R9
     - +30.6 ps
     - +16.8 ps
     - (scan_en held)
     - 68,783
     - 24.06 uW
   * - R11
     - +31.3 ps
     - +16.0 ps
     - +4.84 ns
     - 68,716
     - 24.30 uW
   * - R12
     - +31.3 ps
     - +18.5 ps
     - +4.84 ns
     - 68,866
     - 24.55 uW

The release run (R12)
---------------------

The first try ran ``--release`` and ``--record`` together, and sign-off refused it at once (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your own``), after the flow and the
project's checks had passed. The release run then ran alone on that checkout, and a second clean checkout of
the same commit ran ``make signoff SIGNOFF_FLAGS=--record``. Both rebuilt the same layout: the figures of the
two runs are equal, and the new ``runs/signoff.csv`` differs from R11's only in cell area (10,127 to
10,136 um2), hold slack (+16.0 to +18.5 ps), power (49.264 to 49.265 mW) and wire length (415,747 to
415,828 um). The release run compared its figures with R11's record, and all 16 lay within bounds.

Every check of the release run passed, with nothing pending (``signoff/r12_report_excerpt.txt``). The clean
checkout lies outside the project's workspace, where there are no locked limits to compare, so ``lock`` read
N/A; ``signoff lock`` in the workspace, with the same ``signoff/`` folder, printed LOCK PASS.

The project's own checks that ``make signoff`` runs passed on the same layout: the floorplan and placed-design
check (utilization 52.98%, keep-outs, pin sides, macro orientation, the 16 chains of 741 and 742 flops, the
routing layers and the 1,209 reserved M7 tracks), the routing-layer check of the final DEF, the four-state
reset check on RTL and netlist, the scan shift simulation through all 16 chains, the clock-port report, the
Vt mix, the views and their checks, the planted layer faults (each caught), and the equivalence proof of the
final netlist with the RTL (``EQUIVALENT (exit 0)``).

The release run of 4f2c014
--------------------------

A clean checkout of 4f2c014 (R12's record and these release records on top of 999c1ab) inside the project's
workspace, where the locked limits are compared, ran ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS,
30 checks passed, ``lock`` among them, with nothing pending and every recorded figure equal to
``runs/signoff.csv`` (``signoff/r12_report_excerpt.txt``). Its final DEF is byte for byte the DEF of the run of
999c1ab, and the layout picture ``doc/layout.png`` (``scripts/layout_picture.tcl`` at 0.375 um a pixel) is
identical from either. The project's checks passed again as above, and ``make views-faults`` on that build
caught every bad view: four broken abstracts (a reserved track closed, a pin shape moved, a pin missing, the
size changed), a layout with metal on a reserved track, an SS model with the port driver counted in, and the SS
model handed over as the FF one. A second draw of the DRC windows (``signoff run --only drc --seed 2``) on the
same layout ran 77 other windows and found no violation. A rehearsal of CI (``.ci/run`` in a clean checkout of
4f2c014 with an empty HOME) passed in 7 min 20 s.

.. list-table:: R12 release run, figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst (func, SS)
     - +31.3 ps; func FF +286 ps; shift SS +4.835 ns
   * - Hold, worst (FF, both modes)
     - +18.5 ps; SS +40.0 ps
   * - Static IR drop
     - VDD 2.253% (15.8 mV), VSS 1.461% (10.2 mV), both at ``u_decoder.u_bank_2``
   * - Power on the workload at TT
     - 49.27 mW, of which the macros 38.79 mW and leakage 1.32 mW
   * - Vt mix (standard cells; taps, fill, decap left out)
     - SLVT 1,244 (1.8%), LVT 3,347 (4.9%), RVT 64,275 (93.3%)
   * - Standard-cell leakage at TT
     - 44.74 uW before recovery, 24.55 uW after (45.1% less)
   * - Placed cells, cell area
     - 68,866, 10,136 um2
   * - Clock skew, slew; port-register skew
     - 64 ps, 32.9 ps; 47 ps
   * - Mutants; coverage
     - 29 of 30, 17 of 20 control; 97.9% lines, 95.8% branches

Not run: none of the sign-off's checks was left out. Sign-off itself says what it estimates or samples: the DRC
deck ran on 77 of the die's 384 windows, LVS traces metal to the cells' pins without device extraction, one set
of RC rules serves SS and FF, and the SRAMs' timing and power are typical, abstract views.
