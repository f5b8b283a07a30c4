# Kintampo-PSCCH

Kintampo-PSCCH is the PSCCH blind decoder and first-stage SCI extractor of an NR V2X modem. It takes the
FFT's samples of up to four sidelink carriers (30 kHz, two receive antennas), estimates each candidate's
channel from its own DMRS, combines the antennas, demaps and descrambles the QPSK symbols, decodes the polar
code with a CRC-aided list decoder (L = 4) and sends one 96-bit SCI format 1-A record per candidate to the
PSSCH scheduler. It is one flat ASAP7 block with ten SRAM macros, clocked at 850 MHz.

![Routed layout of R12](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst)
and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).

## Targets and results

**The design is signed off.** The release run of R12 rebuilt the layout from a clean checkout of 4f2c014 and
ran `make signoff SIGNOFF_FLAGS=--release` (`signoff run signoff/pscch.toml --release`): SIGNOFF PASS for
`pscch`, 30 checks passed with the locked limits compared, in both modes (`func`, `shift`) at SS, TT and FF,
with nothing pending and every figure equal to `runs/signoff.csv`, and every project check of the layout that
`make signoff` runs passed. The figures below come from that run. An excerpt of its report is in
[signoff/r12_report_excerpt.txt](signoff/r12_report_excerpt.txt), and the run is recorded in
[runs/r12_closure.rst](runs/r12_closure.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,176 ps | +31.3 ps worst in `func`; +4.84 ns in `shift` (scan enable timed) | R12 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +18.5 ps worst, both modes, at FF | R12 |
| Port budgets, drivers, loads, derates, exceptions | as the limits state | sign-off `sdc`, `constrained`, `exceptions`, `clocks` pass | R12 |
| Deadline, last PSCCH sample to last SCI | <= 90,000 cycles | 57,408 cycles (`bench_deadline_cycles`) | R12 |
| Outline 3:2 at 52% starting utilization, frozen | die <= 36,079 um2 | core 227.664 x 151.200 um (1.506), die 231.984 x 155.520 um (36,078 um2), 51.97% | R12 |
| Full scan, 16 chains balanced within one flop | 16, spread <= 1 | 16 chains of 741 and 742 flops, shift simulation passes through all 16 | R12 |
| Static IR drop per rail, with the specification's macro powers | <= 2.5% | VDD 2.25%, VSS 1.46% at `u_decoder.u_bank_2` (conservative estimate: the macros' abstract-view power plus the specification's macro powers) | R12 |
| Vt mix after leakage recovery (standard cells, taps, fill and decap left out) | SLVT <= 28%, RVT >= 35% | SLVT 1.8% (1,244), LVT 4.9% (3,347), RVT 93.3% (64,275) | R12 |
| Standard-cell leakage at TT | report before and after | 44.74 uW before, 24.55 uW after (-45%) | R12 |
| DRC and LVS | no class beyond a stock block's | sign-off `drc` and `lvs` pass | R12 |
| Placed cells (estimate) | about 69,000 (corrected plan, first estimate 50,000) | 68,866, cell area 10,136 um2 | R12 |
| Power on the workload at TT | estimate 40 mW | 49.3 mW (macros by their abstract views plus the specification's figures) | R12 |
| Mutants caught by the testbench | >= 26 of 30, >= 14 of 20 control | 29 of 30, 17 of 20 | R12 |
| Coverage of the RTL | >= 90% lines and branches | 97.9% lines, 95.8% branches | R12 |

The planned size was corrected to about 69,000 placed cells, of which the decoder is about 29,000, with about
11,900 flops, because every surviving path copies its partial sums and register-stage LLRs on each
information bit (`doc/plan.rst`, Size budget). `MMSE_CYCLES` is 4, which comes nearest the first estimate.
Every figure that touches the SRAM macros rests on their typical-only abstract views.

## Status

Closed: the specification and its review, the bit-exact reference model and its vectors, the full RTL with unit
benches, the self-checking testbench (nine runs), constraints by mode with the scan enable timed in `shift`,
synthesis, floorplan, scan, power grid, clock tree, routing, the ECO and leakage-recovery stages, the hand-off
views and their checks (`make views views-check`), the integration notes, and the full sign-off.

The project's own checks run by `make signoff` and passed on R12: the placed-design and floorplan check, the
routing-layer check with the M7 reservation, the four-state reset check, the scan shift simulation through all
16 chains, the port-register skew and insertion-delay report, the Vt mix, the abstract and timing-model checks,
and the equivalence proof of the final netlist with the RTL.

Open: none of the specification's targets. What the sign-off leaves out, and says so in its report: its DRC
deck ran on 77 of the die's 384 windows (the draw of the run), the kit has no LVS deck, so the GDS's metal was
traced to the cells' pins with no device extracted, SS and FF are extracted with one set of RC rules, and the
SRAMs' timing and power come from typical, abstract views. A second draw of DRC windows (`--seed 2`) on the
same layout also found no violation.

Noted: sign-off's `rtl` check proves 11,538 of 11,889 registers and leaves 351 compare points in restructured
arithmetic (multipliers, correlators, the decoder's bank write data) to 64 random runs. Those registers are
decided by two proofs: sign-off's `equiv` proves the final netlist equal to the synthesized one register by
register, and the team's equivalence checker proves the final netlist equal to the RTL
(`make equivalence-final`). Four mutants survive the testbench, none of them visible at the ports
(`doc/design_review.rst`, R21).

## Building and testing

The test command, which CI runs, is

    make ci

It lints the RTL and runs the model tests, then runs the sign-off checks of the sources (lock, design, bench,
coverage, mutants) beside synthesis, placement, the placed-design and floorplan checks, the equivalence proof of
the placed netlist, the early sign-off, the four-state reset check and the scan shift simulation. `make finish`
builds the GDS, `make eco leakage` the ECO and leakage-recovery stages, `make views` the hand-off views, and
`make signoff` the final layout and its whole sign-off with the project's own checks
(`make signoff SIGNOFF_FLAGS=--release` for the release bars). Every stage keys on the
content of its inputs, so a rebuild redoes only what changed.

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, OpenROAD and KLayout, Python 3 with the packages in `model/requirements.txt`, and
the team's synthesis, place-and-route, simulation and equivalence tools. Their versions, and which tool runs
which step, are in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; ROMs generated by `model/gen_roms.py` |
| `sim/` | Simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | Top-level testbench |
| `tests/` | Vectors (`cases/`), unit benches, model tests, reset and scan checks, planted faults |
| `model/` | Reference model, ROM and vector generators |
| `constraints/` | SDC by mode |
| `flow/` | Layout configuration and stage scripts |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, locked limits, open items and report excerpts |
| `views/` | Hand-off text views of the released layout (LEF, timing models, pin order, scan and Vt reports) |
| `tools/` | Tool command lines and notes |
| `doc/`, `runs/` | Documents and run records |
