# Kintampo-PSCCH

Kintampo-PSCCH is the PSCCH blind decoder and first-stage SCI extractor of an NR V2X modem. It takes the
FFT's samples of up to four sidelink carriers (30 kHz, two receive antennas), estimates each candidate's
channel from its own DMRS, combines the antennas, demaps and descrambles the QPSK symbols, decodes the polar
code with a CRC-aided list decoder (L = 4) and sends one 96-bit SCI format 1-A record per candidate to the
PSSCH scheduler. It is one flat ASAP7 block with ten SRAM macros, clocked at 850 MHz, and from release 1.2 also
at 1 GHz as a second speed grade in the same outline. Release 1.3 is the 850 MHz block with its power
recovered, release 1.4 is 1.3 with spare cells for metal-only fixes, release 1.5 added a deadline-missed flag
to 1.4 in metal alone, and release 1.6, the one delivered now, is 1.5's function with five faults mended, in a
layout of its own.

Release 1.1 adds the end-of-slot flag in bit 84 of the SCI record, so that the scheduler can tell from the
record alone which one closes a slot. It was made as an ECO on the signed 1.0 layout: 67 cells beside the
output queue and on the way from the sequencer, with no cell of 1.0 moved, resized or removed, and the same
pins, outline, grid, clock tree and scan chains. The released sources stay as they were, and the change is a
set of patches and an ECO script in `eco/eco1/`.

Release 1.2 is the 1 GHz grade: the function of 1.1 with `clk_core` at 1,000 ps, in the die, signal pins and
pin order of 1.0, so that the modem top can place either grade in the same spot. It is a layout of its own from
RTL. Its patch in `grade/1ghz/` keeps the SCI queue's entries in place behind a registered read pointer, so
that `sci_ready` loads only three small registers, and its synthesis builds the long sums with wide carries and
low-Vt cones. Its grid adds a VDD strap on the east edge and M8 bars over the path banks.

Release 1.3 is the function of 1.1 at 850 MHz in the die, signal pins, pin order and grid of 1.0, with power
on the workload of at most 36 mW where 1.0 and 1.1 read 49.3 mW. Sign-off's power report showed that the
path banks and the survivor memory were clocked in every cycle while accessed in at most a fifth of them. Its
patch in `lowpower/` puts a clock gate on each of the 14 memory clock pins, opened by that pin's registered
access enable, and clocks each memory's read-data register only in the cycle after a read. Its layout hangs
each memory gate on the register tree beside its macro.

Release 1.4 is release 1.3 with 68 groups of spare cells over the standard-cell area, so that a later
functional fix can be made in the metal and via masks alone. Each group holds 23 cells, tied low with every
output open: four inverters, a buffer, NAND2, NOR2, AND2, OR2, AOI22, OAI22, XOR2 and XNOR2 gates, and two scan
flops that lie on the chains and the clock tree like any other. The groups sit on a 24 um lattice over the core,
with a finer set over the control units, so that every functional cell lies within 25 um of one. The sources
are 1.3's, and only the layout changes (`flow/spares/`). The spare list for a fix is
[views/spares/pscch_spares.txt](views/spares/pscch_spares.txt).

Release 1.5 adds `STATUS[10]`, deadline missed, a sticky bit that tells the firmware at its once-a-slot
`STATUS` read that a slot's last SCI left more than 90,000 core cycles after its last PSCCH beat. Its RTL patch
in `eco/eco2/` is part of 1.6's sources, but its fixed layout was never released, and its metal-only layout
stage, gate module, checks and views (`eco/eco2/`, `signoff/pscch_eco2.toml`, `views/eco2/`) are no longer part
of the build: they run at commit 52a8ad5 (`make eco2`, `make eco2-checks`). That layout was made on
1.4's final layout in the metal and via masks alone: 56 gates, two flops and a buffer of 1.4's spares in 10
groups, wired on M2 to M7 and V1 to V6, with no cell added, removed, moved or resized and 1.4's base layers,
pins, outline and grid. Its layout stage binds each gate of the fix's netlist to the nearest free spare of its
master by query. The used spares are listed in
[eco/eco2/used_spares.txt](eco/eco2/used_spares.txt) and in the hand-off spare list
[views/eco2/pscch_spares.txt](views/eco2/pscch_spares.txt).

Release 1.6 mends five faults of 1.0 to 1.5 at the register port, the sample stream and `STATUS`: a request
that met a core reset could be acknowledged and lost, the first access after both resets could return 0,
`DEADLINE` could read 0xFFFFF for a slot that was on time, `STATUS[4]` was set while a newer arm waited, and
the close of a slot was not one moment, so beats were lost with an arm pending and a timeout could set bit 9
without clearing the last symbol numbers (`doc/interface.rst`, Release 1.6). Its RTL patch is in `fixes/`, and
its layout runs from its own synthesis with 1.4's settings and spare step and a clock tree given 1.4's leaf
slew (`flow/fixes/`), in the 1.0 outline
with the 1.0 pins, pin order and grid, with 66 free spare groups listed in
[views/fixes/pscch_spares.txt](views/fixes/pscch_spares.txt).

![Routed layout of release 1.6 (R35)](doc/layout_1.6.png)

| Fault (`doc/interface.rst`, Release 1.6) | 1.0 to 1.4, released | 1.5, not released | 1.6 |
|---|---|---|---|
| A request that meets a core reset is acknowledged during the reset and lost | carries it | carries it | mended |
| The first access after both resets, `rst_cfg_n` released first, returns 0 | carries it | carries it | mended |
| `DEADLINE` wrong when the stamp clock wraps | carries it (no bit 10) | carries it, and sets bit 10 | mended |
| `STATUS[4]` set while a newer arm waits | carries it | carries it | mended |
| The close of a slot: beats lost with an arm pending, bit 9 without clearing | carries it | carries it | mended |

![Spares used by release 1.5 (R26), between x = 50 and 135 um and y = 0 and 60 um, drawn 0.5 um larger than they are](doc/eco2_spares_1.5.png)

![Spare groups of release 1.4 on its final layout (R24), drawn 1.5 um larger than they are](doc/spares_1.4.png)

![Routed layout of release 1.3, power recovered at 850 MHz (R21)](doc/layout_1.3.png)

Pictures of the 1.1, 1.2, 1.4 and 1.5 layouts and of the ECO's cells are [doc/layout_1.1.png](doc/layout_1.1.png),
[doc/layout_1.2.png](doc/layout_1.2.png), [doc/layout_1.4.png](doc/layout_1.4.png),
[doc/layout_1.5.png](doc/layout_1.5.png) and [doc/eco1_cells.png](doc/eco1_cells.png).

The specification is [doc/plan.rst](doc/plan.rst) (ECO 1 and releases 1.2 to 1.6 at its end), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) (releases 1.1 to 1.6 at the end) and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs
are recorded in [runs/](runs/README.rst).

## Targets and results

**Releases 1.0 to 1.4 and release 1.6, the one delivered now, are signed off.**
Release 1.6 gave SIGNOFF PASS with 30 checks in the record run of R36 on the layout of 882cb11's settings, with
the views of 8159ee7 ([runs/r35_fixes_tree.rst](runs/r35_fixes_tree.rst),
[signoff/r36_report_excerpt.txt](signoff/r36_report_excerpt.txt)), under 1.5's limits
(`signoff/pscch_eco2.limits.toml`, the same as 1.4's), with the pins, pin order and outline frozen against 1.4's,
and every project check passes on it.
Its release commit is c09f5e5: on a clean checkout of it, make rebuilt 1.6's and 1.4's layouts, 1.6's final DEF
byte for byte R36's (SHA-256 begins 79d89823) and its views equal to the committed ones, and `signoff run
signoff/pscch_fixes.toml --release` gave SIGNOFF PASS with 30 checks and every recorded figure within its bound
(R37, [signoff/r37_report_excerpt.txt](signoff/r37_report_excerpt.txt)), and `make fixes-checks` passed there; the lock, which needs the locked files
beside the checkout, was compared by `signoff lock` on the working tree. The commits after c09f5e5 change
documents and run records only. Release 1.5 was never released. Its fixed layout passed its
recorded sign-off (R27) and `--release` for `pscch_eco2` on a clean checkout of 5f79a3c (R28,
[runs/r26_eco2.rst](runs/r26_eco2.rst), [signoff/r28_report_excerpt.txt](signoff/r28_report_excerpt.txt)),
and 1.6 replaces it. The release
commit of 1.0 to 1.4 is 8472827: on a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` rebuilt the five layouts and gave SIGNOFF PASS for `pscch`, `pscch_eco1`,
`pscch_1ghz`, `pscch_lowpower` and `pscch_spares`, with the lock compared and every recorded figure equal to
`runs/signoff.csv`, and with the project's own checks passing on all five layouts (R25 release run, 121 minutes,
[signoff/r25_report_excerpt.txt](signoff/r25_report_excerpt.txt): `pscch` 30 checks, `pscch_eco1` 31,
`pscch_1ghz` 31, `pscch_lowpower` 31 and `pscch_spares` 31, the frozen comparisons among them). The 1.4 layout
it built is byte for byte the one of R24, and the figures of 1.0 to 1.3 equal their rows of `runs/signoff.csv`,
as in their earlier release run (R22 on 1806025, [signoff/r22_report_excerpt.txt](signoff/r22_report_excerpt.txt)). The 1.0 figures
come from the release run of R12 on a clean checkout of 4f2c014
([signoff/r12_report_excerpt.txt](signoff/r12_report_excerpt.txt)), the 1.1 figures from the record run of R13 on
the build of 0122e2d ([runs/r13_eco1.rst](runs/r13_eco1.rst)), the 1.2 figures from the record run of R16 on the
build of 3b4de4d ([runs/r16_1ghz_grid.rst](runs/r16_1ghz_grid.rst)), and the 1.3 figures from the record run of
R21 on the build of 0725b80's scripts ([runs/r18_lowpower.rst](runs/r18_lowpower.rst),
[signoff/r21_report_excerpt.txt](signoff/r21_report_excerpt.txt)). Releases 1.0, 1.1 and 1.2 were first
released at 291533e (R17, [signoff/r17_report_excerpt.txt](signoff/r17_report_excerpt.txt)) and R22 found them
unchanged. 1.0 and 1.1 share one set of limits (`signoff/pscch.limits.toml`, `signoff/pscch_eco1.limits.toml`);
1.2 has the same limits with `clk_core` at 1,000 ps and the macro powers scaled to 1 GHz
(`signoff/pscch_1ghz.limits.toml`); 1.3 has 1.0's limits with the goal of at most 36.0 mW on the workload
(`signoff/pscch_lowpower.limits.toml`), met at 30.06 mW.

Release 1.4 has 1.3's limits (`signoff/pscch_spares.limits.toml`). Its figures come from the record run of R24
on the build of cccd4b0 ([runs/r23_spares.rst](runs/r23_spares.rst),
[signoff/r24_report_excerpt.txt](signoff/r24_report_excerpt.txt)), SIGNOFF PASS with 30 checks, and R25 repeated
them.

Release 1.5 has 1.4's limits (`signoff/pscch_eco2.limits.toml`) and the fix's own goals: no cell added, removed,
moved or resized, at most 126 nets rerouted, V7 to M9 unchanged, and setup and hold slack at least 1.4's. Its
figures come from the record run of R27 on the layout built by c9e7841 with the views and configuration of
0893fb5 ([runs/r26_eco2.rst](runs/r26_eco2.rst), [signoff/r27_report_excerpt.txt](signoff/r27_report_excerpt.txt)),
SIGNOFF PASS with 30 checks.

Release 1.6 has 1.5's limits and no goals of its own. Its figures come from the record run of R36.

| Target (specification) | Limit | 1.0 (R12) | 1.1 (R13) | 1.2, 1 GHz (R16) | 1.3 (R21) | 1.4 (R24) | 1.5, not released (R27) | 1.6 (R36) |
|---|---|---|---|---|---|---|---|---|
| Signed off (`make signoff`) | SIGNOFF PASS and the project's own checks pass | yes | yes | yes | yes | yes | yes, at 52a8ad5; not released | yes |
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,176 ps (1.2: 1,000 ps) | +31.3 ps worst in `func`; +4.84 ns in `shift` | +31.3 ps in `func` (new paths +225.6 ps); +4.84 ns in `shift` | +30.6 ps in `func` (`sci_ready` paths +42.6 ps); +4.84 ns in `shift` | +32.7 ps in `func`; +4.86 ns in `shift` | +34.2 ps in `func`; +4.84 ns in `shift` | +34.2 ps in `func` (the fix's paths +80.4 ps); +4.84 ns in `shift` | +34.0 ps in `func`; +4.84 ns in `shift` |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +18.53 ps worst, both modes, at FF | +18.55 ps (new paths +41.5 ps) | +15.96 ps, both modes, at FF (`sci_ready` +31.5 ps) | +18.44 ps, both modes, at FF (memory inputs +27.6 ps) | +17.92 ps, both modes, at FF (memory inputs +25.5 ps) | +18.04 ps, both modes, at FF (the fix's paths +53.3 ps) | +18.59 ps, both modes, at FF |
| Port budgets, drivers, loads, derates, exceptions | as the limits state | sign-off `sdc`, `constrained`, `exceptions`, `clocks` pass | the same checks pass | the same checks pass | the same checks pass | the same checks pass | the same checks pass | the same checks pass |
| Deadline, last PSCCH sample to last SCI | <= 90,000 cycles | 57,408 cycles | 57,408 cycles | 57,408 cycles | 57,408 cycles | 57,408 cycles | 57,408 cycles, flag clear | 57,408 cycles, flag clear |
| Outline 3:2 at 52% starting utilization, frozen | die <= 36,079 um2 | 231.984 x 155.520 um (36,078 um2) | unchanged (frozen check) | 1.0's die, pins and pin order (frozen check); starts at 51.80% | 1.0's die, pins and pin order (frozen check); starts at 51.92% | 1.0's die, pins and pin order (frozen check); starts at 51.92%, 52.47% with the spares; final 54.13% functional, 54.68% with them | 1.4's cells, base layers, pins, pin order and outline (frozen check against 1.4) | 1.0's die, pins and pin order (frozen check against 1.4); starts at 52.09%; final 54.45% functional, 54.98% with the spares |
| Full scan, 16 chains balanced within one flop | 16, spread <= 1 | 16 chains of 741 and 742 flops, shift simulation passes | the same chains and report; shift simulation passes | 16 chains of 738 and 739 flops, shift simulation passes | 16 chains of 739 and 740 flops, shift simulation passes | 16 chains of 747 and 748 flops, 136 of them spare, shift simulation passes | 1.4's chains, order and report; shift simulation passes | 16 chains of 752 and 753 flops, 132 of them spare, shift simulation passes |
| Static IR drop per rail, with the specification's macro powers | <= 2.5% | VDD 2.25%, VSS 1.46% at `u_decoder.u_bank_2` | VDD 2.25%, VSS 1.46% | VDD 0.94%, VSS 1.71%, macro powers at 1 GHz | VDD 0.80%, VSS 0.60%, 1.0's grid | VDD 0.80%, VSS 0.54%, 1.0's grid | VDD 0.80%, VSS 0.54% | VDD 0.81%, VSS 0.66%, 1.0's grid |
| Vt mix (standard cells) | SLVT <= 28%, RVT >= 35% | SLVT 1.8%, LVT 4.9%, RVT 93.3% | SLVT 1.8%, LVT 4.9%, RVT 93.3% | SLVT 2.8%, LVT 5.8%, RVT 91.4% | SLVT 2.0%, LVT 4.7%, RVT 93.3% | SLVT 1.6%, LVT 4.1%, RVT 94.4%, spares counted | as 1.4 | SLVT 1.7%, LVT 5.4%, RVT 92.9%, spares counted |
| Standard-cell leakage at TT | report | 24.55 uW (44.74 uW before recovery) | 24.55 uW | 30.96 uW (54.34 uW before recovery) | 33.27 uW (52.73 uW before recovery) | 30.19 uW (53.13 uW before recovery) | 1.4's cells | 26.79 uW (42.67 uW before recovery) |
| DRC and LVS | no class beyond a stock block's | `drc` and `lvs` pass | `drc` and `lvs` pass | `drc` and `lvs` pass | `drc` and `lvs` pass | `drc` and `lvs` pass | `drc` and `lvs` pass | `drc` and `lvs` pass |
| Placed cells (estimate) | about 69,000 (first estimate 50,000; 1.2 about 72,000; 1.3 about 69,000; 1.4 about 72,000) | 68,866, cell area 10,136 um2 | 68,933, cell area 10,143 um2 | 69,462, cell area 10,162 um2 | 70,737, cell area 10,227 um2 | 70,795 with 1,564 spares, cell area 10,324 um2 | 1.4's 70,795, of them 59 spares now used | 71,039 with 1,518 spares, cell area 10,430 um2 |
| Power on the workload at TT | estimate 40 mW (1.3, 1.4: at most 36.0 mW) | 49.3 mW | 49.3 mW | 57.8 mW at 1 GHz | 30.1 mW | 30.4 mW | 30.4 mW | 30.9 mW |
| Mutants caught by the testbench | >= 26 of 30, >= 14 of 20 control | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| Coverage of the RTL | >= 90% lines and branches | 97.9% lines, 95.8% branches | 97.9% lines, 95.8% branches | 97.9% lines, 95.8% branches | 97.9% lines, 95.8% branches | 97.9% lines, 95.8% branches | 97.9% lines, 95.8% branches | 98.3% lines, 96.3% branches |
| Spares (`doc/plan.rst`, Release 1.4) | 1.0% to 2.0% of the cell area; every functional cell within 25 um of a whole group | | | | | 68 groups, 189.4 um2 (1.87%); worst cell 22.98 um from a group | 59 used in 10 groups, 1,505 free | 66 groups, 183.8 um2 (1.79%); worst cell 22.92 um from a group |
| ECO bounds (`doc/plan.rst`, ECO 1) | cells added <= 76, none removed, moved or resized, nets rerouted <= 120 | | 67 added, 0, 0, 0, 110 rerouted | | | | |  |
| Metal-only fix (`doc/plan.rst`, Release 1.5) | no cell added, removed, moved or resized; nets rerouted <= 126; V7 to M9 as 1.4 | | | | | | 0, 0, 0, 0; 119 rerouted; V7 to M9 unchanged |  |

Power and IR include the specification's macro powers on top of the macros' abstract-view power, so they are
conservative estimates, and every figure that touches the SRAM macros rests on their typical-only abstract
views. The planned size was corrected to about 69,000 placed cells (`doc/plan.rst`, Size budget), and
`MMSE_CYCLES` is 4, which comes nearest the first estimate.

## Status

Closed: the specification and its review, the bit-exact reference model and its vectors, the full RTL with unit
benches, the self-checking testbench, constraints by mode with the scan enable timed in `shift`, synthesis,
floorplan, scan, power grid, clock tree, routing, the ECO and leakage-recovery stages, the hand-off views and
their checks, the integration notes and the full sign-off of 1.0. For 1.1: the RTL patch, the model and its
vectors, the patched testbench with two more runs, the ECO stage, its views and the full sign-off of
`pscch_eco1`. For 1.2: the grade's specification and review rows, its RTL patch (the SCI queue and three
bounded reads), constraints at 1,000 ps, synthesis script, layout in the 1.0 outline with its own grid, views,
integration notes and the full sign-off of `pscch_1ghz`. For 1.3: the specification with the power breakdown
and budgets, review rows P1 to P4, the RTL patch (memory and read-data clock gates), the layout with its
memory clock step, views, integration notes and the recorded sign-off of `pscch_lowpower` with the power goal
met. For 1.4: the specification of the spare groups, their spread and budgets, review rows S1 to S4, the spare
step in the global placement hook, the spare check with its faults, the floorplan and scan checks counting the
spares apart, views with the spare list, integration notes and the recorded sign-off of `pscch_spares`. For
1.5: the flag's specification in the interface, plan and integration notes, review rows M1 to M5, the RTL patch
in `eco/eco2/`, the model's flag and its tests, the testbench run `deadline_missed`, the gate module on the spare
masters, the metal-only layout stage with its binding by query, the spare check with the used list and its two
faults, views with the used spares named, and the recorded sign-off of `pscch_eco2` with its frozen goals met.
For 1.6: the mend of the five faults in `fixes/` and of the beat stamps that the mend's held beats needed,
the interface, plan and integration notes stating the block's behaviour after it (the close of a slot, the
register port at each reset, `STATUS`, `DEADLINE`, `TIMEOUT`, the drop counters), review rows R5 and R18 and F1 to
F3, the testbench's new parts, which fail on 1.5's RTL (`make fixes-bench-on-1.5`), the layout with 1.4's
settings, spare step and leaf slew, views, the project's checks, the recorded sign-off of `pscch_fixes` and its
release run.

The project's own checks passed on the 1.0 to 1.6 layouts: the floorplan and
scan-chain check (on the placed 1.0 design, on the final 1.1 DEF and on the placed and final 1.2, 1.3, 1.4 and
1.6 DEFs), the routing-layer check with the M7 reservation, the four-state reset check, the
scan shift simulation through all 16 chains, the port-register clock report, the Vt mix, the abstract and
timing-model checks, the equivalence proof of each final netlist with its RTL (`make equivalence-final`,
`make eco1-checks`, `make grade-checks`, `make lowpower-checks`, `make spares-checks`, `make eco2-checks`,
`make fixes-checks`), for 1.4 and 1.6 the spare check on the placed and final layout,
for 1.5 the spare check with the fix's list of used spares, that list's two faults and the timing of the fix's paths,
for 1.3 the clock at every memory
pin and the timing at the memory inputs and the new gate enables against 1.0's (`make memory-clocks`), and for 1.2 the timing of every path from `sci_ready` with no queue
clock gate reached from it (`scripts/sci_ready_paths.tcl`, which fails on a queue whose gates open on
`sci_ready`: `make sci-ready-fault`).

No target is open, and `signoff/pending` is empty. What the sign-off leaves out, and says so in its report: its DRC
deck runs on 77 of the die's 384 windows, the kit has no LVS deck, so the GDS's metal is traced to the cells'
pins with no device extracted, SS and FF are extracted with one set of RC rules, and the SRAMs' timing and
power come from typical, abstract views.

Noted: sign-off's `rtl` check leaves about 350 compare points in restructured arithmetic to 64 random runs.
Those registers are decided by `equiv` (final netlist against the synthesized one) and by the equivalence proof
of the final netlist with the RTL. Four mutants survive the testbench, none of them visible at the ports
(`doc/design_review.rst`, R21), and none of the drawn mutants falls in the new flag logic, which planted
faults test instead (`runs/r13_eco1.rst`). The 1.1 timing models differ from 1.0's by up to 8.2 ps on
`sci_data[84]` and 13 ps on the `sci_ready` hold arc, and the LEF's inner obstructions differ where the new
cells and wires lie (`doc/integration.rst`, Release 1.1). The 1.2 views differ from 1.0's in every arc, as a
new layout does, keep the signal pins and their order, and add an M9 VDD strap on the east edge to the `VDD`
pin; while `sci_valid` is low, 1.2's `sci_data` shows an old record rather than zero, which no rule covers
(`doc/interface.rst`, The 1 GHz grade). The VSS drop of 1.2 (1.71%) is now the larger one and lies in the
macros' own connection. In 1.3 the memory pins arrive within -10.8 to +16.3 ps of the registers that launch into
them at SS, where 1.0's came 13.7 to 82.7 ps ahead: with a clock gate's 96 to 115 ps in the way, the tree offers
no earlier tap near the memories (three steps tried, `runs/r18_lowpower.rst`), so hold repair inserted 1,471
more buffers than for 1.0 and the block has 70,737 cells. No register gating beyond the read-data registers
was added (`doc/plan.rst`, Release 1.3). 1.3's port registers see the clock 46 ps earlier than 1.0's at SS,
spread over 58 ps. Release 1.4 has 68 spare groups rather than the plan's about 57, because a lattice of 7
rows is needed to bring the core's south and north edges within the 25 um cover; the share stays at 1.87% of
the cell area. Its worst functional cell lies 22.98 um from a group, on the west edge. Seen from each cell of
the extractor, at least three groups lie within 25 um of 62% of its cells and at least two of 91%
(`doc/plan.rst`, Release 1.4). Hold repair inserted 5,093 buffers against 1.3's 6,511, so 1.4 has 70,795
placed cells where the plan expected about 72,000. Its scan chains differ from 1.3's (747 and 748 flops, 136
spare), and its timing models move by up to 90 ps at SS against 1.3's (`doc/integration.rst`, Release 1.4). In 1.5
the fix's gate module has 56 gates against the plan's about 52, because AND2 and OR2 were left out of its
synthesis, and its farthest load lies 35.4 um from its gate. After the fix the groups near the sequencer are no
longer whole, and the worst functional cell lies 45.5 um from a whole free group. The equivalence proof of the
fixed netlist needs the two used spare flops named as the registers they implement; with the layout's names it
ran out of budget. Two scan outputs' clock-to-output grow by up to 42.1 ps at SS, because the fix reads the last
flop of their chains. The spare check does not hold a used gate's output to a load. `STATUS[10]` reads 0 on 1.0
to 1.4 after a miss too, so firmware must know the release from the chip's revision (`doc/integration.rst`,
Release 1.5). In 1.6 a request acknowledged in the first `clk_cfg` cycle of a core reset is performed again
after the reset, and a read so acknowledged returns the value from before it; a `clk_cfg` reset before that
repeat drops it. Up to four beats taken behind a slot's closing beat are kept for a queued slot and counted
there, and the drop counters can lag a beat by up to 2,569 cycles (`doc/interface.rst`). The beat stamps'
lap counts make `DEADLINE` exact up to 0xFFFFF, shown by `deadline_held` at one point of the top boundary only.
The mutants drawn by sign-off fall outside the mended logic, whose tests are the testbench's new parts.
`s_axis_tready`'s clock-to-output in 1.6's models is up to 235 ps longer than 1.4's at SS, since it now leaves
from the sequencer's hold-off register, and it meets its budget (`doc/integration.rst`, Release 1.6). The
testbench's check that `s_axis_tready` is low in a core reset skips the one edge on which `rst_core_n` falls.

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL of 1.0 and 1.3 and runs the model tests, then runs the sign-off checks of the sources (lock,
design, bench, coverage, mutants) of 1.0, the 1.1 copy, the 1.2 copy, the 1.3 copy and the 1.6 copy, the
release delivered now (`make sources-fixes`). Beside them it runs synthesis, placement, the placed-design and
floorplan checks, the equivalence proof of the placed netlist, the early sign-off, the four-state reset check
and the scan shift simulation of 1.0, the 1 GHz grade, 1.3 and 1.6, with the spare check on 1.6's placed design
(`make fixes-ci-flow`). Then come the faults of 1.3's own scripts: the power report by part on a stand-in run and
three bad copies of it (`make power-report-faults`), and the memory clock step on 1.0's placed layout, whose
memory pins have no gate, where it must stop (`make memory-gate-fault`). For 1.6 it runs its testbench on 1.5's
RTL, where the four runs that hold the tests of the mended faults must fail and the other eight pass
(`make fixes-bench-on-1.5`), the open-item judge on a listed miss and five bad cases (`make open-item-faults`),
and the wait from taking a sample beat to counting it as dropped, within the interface's 2,569 cycles in eight
cases and caught by a bound one lower (`make drop-wait`), and `s_axis_tready` against the interface's list of
cycles with it low, cycle by cycle in eleven runs, with each condition left out caught (`make tready-rule`).
Last it runs 1.4's flow through detailed placement from 1.3's stages, with the flow checks, the floorplan and scan targets, the spare check and the scan shift
simulation on the placed design, and the faults of the spare check and of the floorplan check (`make
spares-ci-flow`, `make spares-faults`). On clean checkouts with an empty `HOME` it passed in 936 s (8478a66,
alone on 15 cores), 1,040 s (aa4aaa0, with 1.6's layout of R35), 1,167 s (29156a5, with simulations beside it) and 1,191 s (548bd6f, alone, with `make tready-rule`), against the 20-minute aim (R33, R38). Sign-off's lock check needs the locked files beside the project and is not applicable in
CI; `signoff lock` runs it where they are. `make finish` builds the GDS, `make eco leakage` the timing-ECO and leakage-recovery
stages of 1.0, `make eco1` the ECO of 1.1 on that layout (after `make eco1-src`, the patched copy of the
sources, and `make eco1-synth`, its synthesis), `make grade-STAGE` any stage of the 1 GHz grade (`grade-synth`,
`grade-leakage` and so on, in `build/1ghz/`), `make lowpower-STAGE` any stage of 1.3 (in `build/lowpower/`),
`make spares-STAGE` any layout stage of 1.4 (in `build/spares/`), `make fixes-STAGE` any stage of 1.6 (after
`make fixes-src`, in `build/fixes/`), `make views` the hand-off views of 1.0, 1.1, 1.2, 1.3, 1.4 and 1.6,
`make eco1-checks`, `make grade-checks`, `make lowpower-checks`, `make spares-checks` and `make fixes-checks` the
project's checks of the 1.1 to 1.4 and 1.6 layouts, and `make signoff` those six layouts and their whole
sign-off with the project's own checks (`make signoff SIGNOFF_FLAGS=--release` for the release bars), ending
with the open items of `signoff/pending`, if any, under which the design is not signed off. Every
stage keys on the content of its inputs, so a rebuild redoes only what changed. Release 1.5's metal-only stage
is not part of the build; it runs at commit 52a8ad5.

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, OpenROAD and KLayout, Python 3 with the packages in `model/requirements.txt`, and
the team's synthesis, place-and-route, simulation and equivalence tools. Their versions, and which tool runs
which step, are in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|---|
| `rtl/` | SystemVerilog, one module per file; ROMs generated by `model/gen_roms.py` |
| `sim/` | Simulation models of the SRAM macros and the clock-gate cell |
| `lowpower/` | Release 1.3's RTL and design patches, applied after ECO 1's and the grade's, and its ICGx4 model; release 1.4 uses them unchanged |
| `fixes/` | Release 1.6's RTL, testbench and bench patches, applied after 1.5's |
| `tb/` | Top-level testbench |
| `tests/` | Vectors (`cases/`), unit benches, model tests, reset and scan checks, planted faults |
| `model/` | Reference model, ROM and vector generators |
| `constraints/` | SDC by mode; the 1 GHz grade's in `constraints/1ghz/` |
| `flow/` | Layout configuration and stage scripts; the grade's settings and grid in `flow/1ghz/`, 1.3's settings and memory clock step in `flow/lowpower/`, 1.4's spare step in `flow/spares/`, 1.6's settings in `flow/fixes/` |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, locked limits, open items and report excerpts |
| `views/` | Hand-off text views of release 1.0 (LEF, timing models, pin order, scan and Vt reports), of 1.1 in `views/eco1/`, of 1.2 in `views/1ghz/`, of 1.3 in `views/lowpower/`, of 1.4 in `views/spares/` and of 1.6 in `views/fixes/` with the spare lists, and of the unreleased 1.5 layout in `views/eco2/` |
| `eco/` | ECO 1 (`eco/eco1/`) and release 1.5 (`eco/eco2/`): the RTL, testbench and vector patches, the gate modules and the layout scripts |
| `grade/` | The 1 GHz grade's RTL and design patches, applied after ECO 1's |
| `tools/` | Tool command lines and notes |
| `doc/`, `runs/` | Documents and run records |
