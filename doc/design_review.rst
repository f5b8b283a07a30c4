Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases
through it. A second reading of the plan and the requirements added the cases R15 to R19, and the first full
sign-off added R20 and R21. The rows E1 to E4 belong to ECO 1 (release 1.1, the end-of-slot flag). Each row gives the
failing case, its severity, the fix that the specification now carries, and the test or run that covers it.
The rows G1 and G2 belong to release 1.2, the 1 GHz grade, the rows P1 to P4 to release 1.3, power
recovered at 850 MHz, the rows S1 to S4 to release 1.4, spare cells for metal-only fixes, the rows M1 to M5
to release 1.5, the deadline-missed flag made in metal, and the rows F1 to F3 to release 1.6, faults mended.
Parts of a run are named after it (``reset_step``, part ``reset_request``).
Testbench runs are named by their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A path-bank row is read back only four cycles after the read that produces it. The short stage arrays
       would hold the previous node's LLRs, or the schedule would lose about 300 cycles a candidate.
     - serious
     - The 16- to 2-LLR stages are per-path registers. The banks hold only the 256- to 32-LLR stages.
     - ``model/schedule.py`` count against the budget; ``workload`` deadline figure; RTL against the model on
       every candidate
   * - R2
     - The register-stage LLRs were neither copied nor pointed at on path selection, so a survivor that
       changed parent kept the wrong short-stage LLRs.
     - serious
     - Every survivor copies its parent's 240 register-stage bits with its partial sums and pointers.
     - Decoder unit bench at low SNR (survivors change parents at every stage); ``mixed``; mutants in the copy
       select
   * - R3
     - The information-bit loop (metric add, eight-way compare and rank, compaction, select) is about 24 gate
       levels, too long for two cycles at SS.
     - serious
     - Four register stages per information bit, 272 cycles at K = 68, about 2,000 cycles a candidate.
     - Placed timing at SS; ``workload`` deadline figure
   * - R4
     - A short or broken stream leaves candidates never complete, no record is sent and the next slot waits
       for ever.
     - serious
     - Carrier symbols close on tlast or on another carrier's or symbol's beat, slots close on the timeout,
       missing PRBs decode as zero LLRs and the record is marked incomplete.
     - ``malformed``
   * - R5
     - ``rst_core_n`` while the core's acknowledge crosses into ``clk_cfg`` still raises ``cfg_ack``, or a
       request is performed twice.
     - serious
     - The ``clk_cfg`` side has its own synchronizer of the core reset, clears every stage behind the
       acknowledge synchronizer and accepts no acknowledge while its sample is high, and keeps the request
       raised, so the core performs it once after the reset. A request acknowledged in the reset's first
       ``clk_cfg`` cycle is raised again at once and performed once more after the reset, without a second
       acknowledge.
     - ``reset_request`` (a write of ``TIMEOUT`` with the core reset swept in 250 ps steps over the whole
       handshake and past the acknowledge, each value read back, and reads of ``ID`` and ``TIMEOUT``);
       ``reset_step``; ``core_reset``; a monitor in every run that fails on ``cfg_ack`` rising one
       ``clk_cfg`` cycle or more into a core reset
   * - R6
     - Arming the next slot while the previous one decodes changes E, A and the slot number under the
       previous slot's candidates.
     - serious
     - One slot in flight. The next arm waits in a pending set until the slot's last record has left.
     - ``workload`` (second slot armed during decoding, with another configuration in ``registers``)
   * - R7
     - A threshold computed at configuration time does not match a configuration written just before arming.
     - serious
     - The threshold search runs on the working copy at arming, and the arm completes when it ends.
     - ``registers``; ``arm_points``
   * - R8
     - A unit whose clock gate is shut during reset keeps its power-up values and can present a record that no
       candidate produced.
     - serious
     - The clock-gate wrapper ORs the unit's synchronized reset into the enable.
     - Four-state simulation (``scripts/xprop``): no control output unknown after reset; gate-level runs from
       random starts
   * - R9
     - The loader and the decoder's own writes share a path bank's write port.
     - minor
     - The loader writes a bank only in cycles when the decoder's write enable of that bank is low.
     - RTL against the model on every candidate of every run
   * - R10
     - Subcarriers beyond the pool (a 106-PRB carrier sends 1,272) alias onto the next carrier's rows.
     - minor
     - The intake drops and counts subcarriers at or beyond 120 S.
     - ``malformed`` (full-width carrier)
   * - R11
     - ``s_axis_tready`` falling on the reset edge lets one beat be accepted and lost.
     - minor
     - ``s_axis_tready`` is gated by its own copy of the synchronized reset.
     - ``core_reset`` checks that no beat is taken during reset
   * - R12
     - About 1,200 macro inputs need 50 ps of hold at every corner and scan shift adds hold repair, beyond
       a 2,000-cell allowance.
     - minor
     - About 5,000 cells of repair inside the 50,000 placed, and the macros' clock pins hang early on the
       register tree.
     - Cell count after hold repair in ``runs/``; sign-off hold at FF
   * - R13
     - The first outline estimate would start at 53% to 54% utilization.
     - minor
     - Core re-estimated at about 215 x 144 um and fixed from the first synthesis.
     - Floorplan script's utilization figure; ``scripts/check_floorplan.py``
   * - R14
     - With halos between back-to-back LLR macros the loader column shrank to 4.7 um.
     - minor
     - Back-to-back pairs abut with halos on pin sides only, the row starts at x = 36 um and the loader
       gets a 20 um column.
     - First placement picture and congestion map in ``runs/``
   * - R15
     - Averaging the three DMRS of a PRB without removing the transmitter's orthogonal cover code gives a zero
       channel estimate for two of the three codes, and those candidates fail at any SNR.
     - serious
     - The estimator correlates every PRB with all three codes, keeps the strongest over both antennas and
       removes it before averaging and noise estimation.
     - ``mixed`` (all three codes); ``tests/model`` cover-code test
   * - R16
     - A pending arm held off the samples that the running slot still needed, so a slot with mixed two- and
       three-symbol carriers ended on the timeout with incomplete records.
     - serious
     - Beats are accepted while the running slot receives, and held off for the pending arm only after the
       slot has closed.
     - ``arm_points``
   * - R17
     - The previous slot's remaining symbols close a newly armed slot, because the sample tag has no slot
       number.
     - serious
     - Every carrier's symbol number is tracked on all beats, and an armed carrier opens only at a visible slot
       boundary.
     - ``arm_points``; ``malformed`` (non-PSCCH symbols around the PSCCH)
   * - R18
     - The asynchronously asserted copy of the core reset feeds ordinary ``clk_cfg`` flops, which can resolve
       differently in one cycle, so ``cfg_ack`` could rise with stale read data.
     - serious
     - One flop samples the reset copy, and that sample alone steers the acknowledge stages, ``cfg_ack`` and
       the handshake state. The port takes a request only when the acknowledge synchronizer itself shows low,
       so a reset value left in it is never taken for the core's acknowledge. Read data are captured on the
       synchronized acknowledge alone.
     - ``reset_release`` (both resets, one released 0.5 to 7.5 ns before the other in either order, then a read
       of ``ID`` and a write read back, each acknowledged no earlier than the eighth ``clk_cfg`` edge);
       ``reset_request``; crossing check of the sign-off. A zero-delay simulation cannot show metastability,
       so the structure is what is checked.
   * - R19
     - With one set of working registers it was open which configuration a pending arm uses.
     - serious
     - The arm captures the configuration into a pending set at the ARM write, and a second arm while one is
       pending is ignored and flagged.
     - ``registers``
   * - R20
     - Both sign-off modes held ``scan_en`` by case analysis, so the scan-enable tree from the port to every
       scan flop and to every clock gate's test enable was timed in neither mode. On the tester ``scan_en``
       changes between shift and capture within one shift cycle.
     - serious
     - The shift mode leaves ``scan_en`` free with the same 40% input budget as ``scan_in``. This also times
       the capture paths through the flops' functional inputs at the shift clock, and the transfers between
       ``clk_core`` and ``clk_cfg``, which the tester clocks from one source.
     - Sign-off ``slack``, ``clocks`` and ``electrical`` in ``shift`` (``runs/r12_closure.rst``)
   * - R21
     - Five mutants survived the testbench: the demapper's zero-word address load one edge late (16), the
       intake clock gate closed while channel estimation holds a job (25), the stage-1 operand of a dropped
       lane (99), and code construction not waiting for an idle decoder (103, 105).
     - minor
     - No design change. 25 is caught by the pause-timing check of ``backpressure``. 16 changes only the
       demapper's output register in a cycle that the LLR buffer does not read, and the front-end unit bench
       requires the word to be held for that cycle. 103 and 105 cannot occur in the block, since the sequencer
       starts construction only after the last record of a slot, and the decoder unit bench starts one in the
       middle of a decode. 99 changes a lane whose result every stage drops, so no sequence can expose it.
     - ``backpressure``; front-end and decoder unit benches; sign-off ``mutants`` (``runs/r12_closure.rst``)
   * - E1
     - A flag derived at the queue head from the accepted-record count alone fails when ``sci_ready`` stays
       low until both records of a slot with S = 2 are queued: the count trails the port by one cycle, so the
       last record leaves unflagged, or, stalled, its flag rises while ``sci_valid`` is high. Using
       ``sci_ready`` instead gives a path from port to port that misses by 39 ps before any cell.
     - serious
     - The flag is worked out at the push from registers (records accepted, the acceptance in flight and the
       queue level, plus one, against the expected count) and carried with the record.
     - ECO testbench: bit 84 checked on every record of every run against the model's vectors and the bench's
       own rule, the ``end_of_slot_stable`` check while ``sci_valid`` is high and ``sci_ready`` low, and the
       runs ``end_of_slot`` and ``end_of_slot_reset`` (stalls before, on and after the last push)
   * - E2
     - The plan removed "the tie that drives ``sci_data[84]``", but 1.0 keeps every register: bit 84 of each of
       the four queue entries is a scan flop on chain 15 with a clock-to-output arc. Four new flops on the two
       shortest chains would give 743 against 741 flops and break the balance.
     - serious
     - The ECO re-drives the D logic of the four existing bit-84 registers and adds no flop.
     - Frozen check of ``pscch_eco1`` (``clock_tree``, ``pins``, ``pin_order``, ``outline``, ``placement``);
       the scan flops and chains of 1.1 equal to 1.0's (``make eco1-checks``), and the scan shift simulation
       through all 16 chains of the ECO layout
   * - E3
     - Removing a cell (a tie, or replaced D gates) fails the frozen check's placement item, and a shared tie
       net also feeds scan outputs, unused macro inputs and synchronizer first stages.
     - minor
     - Only add and rewire. The released drivers of the four D pins stay placed without a load.
     - Frozen check (``cells_removed`` = 0); sign-off ``structure``; ``equiv`` against the resynthesized
       patched RTL and the equivalence proof of the ECO netlist with the patched RTL (``make eco1-checks``)
   * - E4
     - With new flops, chains 6 and 7 next to the sequencer hold 742 flops already, and each added ASAP7 scan
       flop flips its chain's polarity, so the scan view and test program would change.
     - minor
     - No new flop (E2).
     - Scan report of 1.1 compared with 1.0's in ``make eco1-checks``; ``views/eco1/pscch_scan.txt``
   * - G1
     - At 1,000 ps ``sci_ready`` arrives 879 ps after the clock edge (590 ps after the mean clock arrival of
       about 289 ps), and the hold delay cell at the port adds about 120 ps, so about 200 ps remain to a queue
       register. The 1.0 queue's pop selects the shift of every entry. On the 1.0 layout at 1,000 ps, 393
       endpoints follow ``sci_ready``, with worst setup -127.9 ps at SS and worst hold +54.0 ps at FF (run R14,
       ``scripts/sci_ready_paths.tcl``). The queue's clock-gate enable is not among them: it is
       ``push | entry_valid[0] | record_accepted``, all registers or the push, with +244.0 ps of setup slack.
       A registered read pointer alone would leave the entries' selects, or a gate opened by the pop, behind
       ``sci_ready``.
     - serious
     - The entries stay in place, each behind a clock gate that only a push to it opens. ``sci_ready`` loads
       only the read pointer, the level and ``sci_valid``, each through one 2:1 select between values
       computed from registers and the push. No clock-gate enable depends on ``sci_ready``.
     - Sign-off setup at SS on every path from ``sci_ready``, sign-off's clock-gating check and hold at FF on
       ``sci_ready``; ``scripts/sci_ready_paths.tcl``, which also fails if any queue gate enable is reached
       from ``sci_ready``; ``backpressure`` (``sci_ready`` stalling) and ``core_reset`` (reset in mid-traffic)
       of the 1.1 testbench on the grade's RTL and netlists. Signed on the final layout (R16): six endpoints
       from ``sci_ready``, worst setup +42.6 ps at SS (``queue_level[2]``), worst hold +31.5 ps at FF
       (``sci_valid``), the queue's four gate enables at +315.5 ps of setup at SS, none reached from
       ``sci_ready``.
   * - G2
     - The grade keeps the 1.0 outline, whose core starts 1.0's netlist at 51.97%. Faster adders and upsizing
       add area, so the grade was expected to start at 52.5% to 53%.
     - minor
     - The outline stays 1.0's. The start utilization is reported and held within a point of 52%, and growth
       above 53% is traced first.
     - Sign-off's frozen comparison of the outline with 1.0's; the floorplan check's utilization of the grade
       (51.80% on the ``pscch grade outline`` line of the floorplan log of run R15)
   * - P1
     - The layout's memory clock step takes each macro clock pin off its net and hangs it on a buffer aimed
       50 ps ahead of the mean arrival of that net's registers. Behind its own gate, a memory pin such as
       ``u_decoder.u_bank_0`` ``rclk`` is the only load of the gate's net, so the register list is empty and
       the mean divides by zero, for all 14 pins. Falling back to the parent net would bypass the gate and
       recover nothing.
     - serious
     - The step before the tree takes each memory pin's gate off the tree instead of the pin (a pin without
       a gate stops the flow); the step after it places each gate beside its macro and hangs it on the
       register tree, aimed 50 ps ahead of the registers that launch into that memory, less the gate's own
       delay, trying the best-ranked nets with the gate in place (``flow/lowpower/cts_pre.tcl``,
       ``cts_post.tcl``).
     - ``make memory-gate-fault`` (the step stops with FLW-0021 on 1.0's placed layout, whose memory pins
       have no gate); the clock tree stage log of the revision (``pscch clock:`` lines of ``4_1_cts.log``: each
       gate, its net,
       delay and memory pin arrival); sign-off's power report with each memory's clock-pin activity
       (``scripts/power_by_part.py``: a bank's read clock has an edge in 18.4% of cycles, the survivor
       memory's in 3.9%, each LLR macro's in at most 1.1%); clock arrival at the memory pins against 1.0's
       (``make memory-clocks``). Final layout (R21): every memory pin driven by its own ICGx4, pins at 219.0 to 268.7 ps
       at SS (1.0: 239.8 to 299.9 ps). The lead of 1.0 is not kept: the pins come -10.8 to +16.3 ps from the
       launching registers' mean at SS, where 1.0's came 13.7 to 82.7 ps ahead (``runs/r18_lowpower.rst``,
       R19 to R21).
   * - P2
     - The wrapper's ICGx1 driving a 25 fF memory clock pin gives about 400 ps of slew at SS against the
       macros' 227 ps, and arrives about 156 ps (SS) and 60 ps (FF) later than 1.0's BUFx16f. R11's worst FF
       hold, +16.0 ps into ``u_decoder.u_bank_3`` ``waddr_in[5]``, would go to about -44 ps.
     - serious
     - Every memory gate is an ICGx4 (``pscch_memory_clock_gate``), hung with the lead of P1; the gate's
       clock pin may not take a net whose slew there passes 200 ps. Hold at every macro input is read at FF
       once the gates are in, against 1.0's.
     - Sign-off ``electrical`` (R21: worst clock slew 277.5 ps at a memory gate's clock pin, at most 320 ps;
       memory pins at most 81.7 ps at SS) and ``slack``; R18 failed ``electrical`` with eight gates on the
       clock port's net (408.5 ps). Hold at FF at every memory input (``scripts/memory_clock_pins.tcl``): worst
       +27.6 ps against 1.0's +21.0 ps, bought with 1,471 more hold buffers than 1.0's flow inserted.
   * - P3
     - The LLR row's 2.3 mW does not recompute from 7% clock duty alone (0.8 mW).
     - minor
     - The row splits into clock edges, leakage and data pins, and the expected LLR saving is 0.7 mW, about
       31 mW in all. The power report by part shows the LLR clock with an edge in 14.1% of cycles, high 7.0%
       of the time.
     - The revision's power record by part, before and after (``doc/plan.rst``, Release 1.3): the LLR macros
       drew 2.26 mW in 1.0 and 0.76 mW in R21, 1.5 mW less, and the block 30.06 mW.
   * - P4
     - Loading the 828 read-data bits through an enable costs a select per bit, since the kit has no enable
       flop, and saves nothing because the flops stay clocked.
     - minor
     - The read-data registers of each macro are clocked through their own gate, opened by the read enable
       delayed one cycle (``read_done``).
     - The 1.1 testbench on the revision's RTL (11 of 11 runs) and sign-off's ``gatesim`` on the synthesized and
       final netlists (22 of 22); mutants in the new logic (``read_done`` inverted, a data gate's enable stuck
       at 0, a memory gate's clock stuck) caught; sign-off's power report of the read-data registers: 0.38 mW
       in 1.0, 0.10 mW in R21.
   * - S1
     - 114 spare SDFHx1 with D, SI and SE tied and on no chain. The floorplan check and the scan chain script
       pick scan flops by master, so the first fails "every scan flop in a chain", and the second stops with
       flops on no chain and SE on a tie cell, so neither the scan shift simulation nor the views' scan report
       runs. A fix that used such a flop would leave it unscanned or change a chain.
     - serious
     - A spare flop takes only D from a tie. The spare step runs in the global placement hook ahead of scan
       stitching, with the flops' CLK on ``clk_core`` and SE on ``scan_en``, so the stitcher puts them on the 16
       chains with the functional flops, and a fix changes only D and the QN load.
     - The floorplan check on the placed and final layout (11,967 scan flops, 136 of them spare, all on a chain,
       chains of 747 and 748); the scan shift simulation through all 16 chains on the placed design (CI) and the
       final layout; the views' scan report (``views/spares/pscch_scan.txt``, spare flops per chain); the spare
       check's "every spare flop on a scan chain" item, and its ``flop_off_chain`` fault and the floorplan
       check's ``spare_unchained`` fault, both of which fail (``make spares-faults``).
   * - S2
     - The floorplan check holds the final DEF's utilization to at most 54.5%. 1.3's final layout reads 54.40%,
       and 57 groups add 158.7 um2, for 54.86%, so the revision's checks fail.
     - serious
     - The plan gives the final figure with the spares, and the floorplan check reports functional cells and
       spares apart, holding its window to the functional part and the spares to 1.0% to 2.0% of the
       functional standard-cell area.
     - The floorplan check of the revision's final DEF: functional 54.13%, spares 189.4 um2 (1.87%) adding
       0.55 points, 54.68% with them (R23); its ``spares_renamed`` fault (35 groups counted as logic, spares at
       0.93%) fails (``make spares-faults``). The old check failed the same DEF at 54.68%.
   * - S3
     - A DEF carries no dont_touch, so a spare check that reads only the DEF cannot see it, and would either
       pass without looking or be unable to run.
     - minor
     - dont_touch (and the supplies) are read from the placed and final databases
       (``scripts/spare_cells_db.tcl``), the rest from the DEF (``scripts/check_spares.py``).
     - The spare check on the placed and final layout (dont_touch on 1,428 gates and ties, on none of the 136
       flops); its ``dont_touch_cleared`` fault, a database copy with one NAND2's dont_touch cleared, fails
       (``make spares-faults``).
   * - S4
     - The open tool refuses to connect a pin of a dont_touch instance and its global connect skips such
       instances, leaving VDD and VSS open.
     - minor
     - The spare step ties the inputs and runs ``global_connect`` before it sets dont_touch, and stops if a spare
       has no supply; a fix clears dont_touch before it rewires a spare.
     - The spare check's supply item (VDD and VSS on all 1,564 spares, from the database) on the placed and
       final layout; the flow's supply report of the revision's placed design (``checks`` in ``make
       spares-ci-flow``), which lists no unconnected pin; sign-off's ``grid`` check.
   * - M1
     - The set term was the ``DEADLINE`` load condition and the clear term the ``STATUS`` write strobe, both
       combinational nets. Synthesis keeps register names only, so neither can be found by query in 1.4's
       database, and rebuilding the load condition from registers reaches the queue's read pointer about
       125 um east of the sequencer, about 75 gates in all.
     - serious
     - The cones read registers and ports only. A second spare flop holds ``state == DRAIN`` from the cycle
       before, and the flag is set one cycle after ``DEADLINE`` loads, on the ``DEADLINE`` register's value.
       The write strobe is rebuilt from the request synchronizer's registers.
     - ``+test=deadline_missed``: ``DEADLINE`` at exactly 90,000 (no flag) and 90,001 (flag), the saturated
       figure, and the set one cycle after ``DEADLINE`` updates, with writes one edge before, on and after it;
       the fix's gate module reads 42 register outputs and one traced net (``eco/eco2/ports.txt``); sign-off's
       ``equiv`` and ``rtl`` on the fixed layout (R27).
   * - M2
     - The edits came before ``global_route -start_incremental``, so the new nets would get no guides and
       detailed routing would leave them open.
     - serious
     - The stage starts the incremental route first, then edits, destroys the touched nets' wires, ends the
       incremental route and routes.
     - The stage's order in ``eco/eco2/layout.tcl``; the router's report of 0 violations; sign-off's
       ``routing`` and ``lvs`` checks on the fixed layout (R27); 119 nets rewired, all of them routed.
   * - M3
     - The base sources named ECO 1 and ``lowpower/`` but left out ``grade/1ghz/``, which 1.3 and 1.4 apply
       between them. The copy would hold 1.1's shifting SCI queue against the layout's in-place queue, and
       ``equiv`` and ``rtl`` would fail on the queue registers.
     - serious
     - make applies the patches of ``eco/eco1/``, ``grade/1ghz/``, ``lowpower/`` and ``eco/eco2/`` in that order
       (``make eco2-src``).
     - Sign-off's ``equiv`` and ``rtl`` on the fixed layout, and the project's equivalence proof of its netlist
       with the patched RTL (``make eco2-checks``).
   * - M4
     - The mask list named V7 both as changeable and as frozen, and V0, which lies inside the cells.
     - minor
     - M1 to M7 and V1 to V6 may change. V7, M8, V8 and M9 are held by the ``[frozen]`` table's layers.
     - Sign-off's ``frozen`` check on the fixed layout (R27); the layer table of the fix
       (``runs/r26_eco2_layers.txt``): 119 nets changed on M2 to M7 and V1 to V6, none on M1 or V7 to V9.
   * - M5
     - ID does not change, so firmware cannot tell a 1.5 part from a 1.4 part, on which ``STATUS[10]`` reads 0
       after a miss too.
     - minor
     - No register is added, since the chip's own revision identifies a metal fix. Firmware that relies on the
       flag must know the release from the chip's revision, and otherwise keeps reading ``DEADLINE``.
     - The integration notes (``doc/integration.rst``, Release 1.5) and the interface description
       (``doc/interface.rst``, Release 1.5).
   * - F1
     - ``DEADLINE`` aged a beat modulo 4,096 with the subtraction done at 20 bits, so a wrap of the 12-bit stamp
       clock between a beat's arrival and its store pulse gave a figure near 0xFFFFF and set ``STATUS[10]``.
     - serious
     - The difference is taken at 12 bits, and each stamp keeps a count of the stamp clock's laps since it was
       written and an expired bit, so the age is exact up to 0xFFFFF and saturates beyond, also for a beat
       held over a slot boundary.
     - ``deadline_missed``, parts ``deadline_wrap`` (16 slots whose last stored beat waits across the wrap,
       two closed by the timeout, four controls) and ``deadline_held`` (beats held over the boundary for
       7,000 and 95,000 cycles, at a lap boundary and at 2^20 cycles)
   * - F2
     - ``STATUS[4]`` was set at the end of every construction, also when a newer arm had been accepted during
       it, so firmware could read the old slot's ``CARRIER_INFO`` as the new one's.
     - serious
     - The bit is set only when no newer arm is pending; the newer arm sets it when its own construction ends.
     - ``arm_points``, part ``arm_done`` (a zero-mask arm during a construction, an arm landing from two cycles
       before to five after the construction's end, and a pending arm with carriers)
   * - F3
     - The sequencer kept a slot receiving until its last words were written, while the intake had ended it
       at the beat that finished its last carrier. Beats in between were dropped with an arm pending, and a
       timeout in between set bit 9 but kept the last symbol numbers.
     - serious
     - The intake's close is the one moment: bit 0 falls, the timeout stops, bit 9 is set only by a timeout
       close (which clears the last symbol numbers) and the hold-off starts. Beats taken behind the closing
       beat wait at evaluation for the queued slot and are decoded again with its configuration.
     - ``end_of_slot``, parts ``close_pending`` (400 beats behind the close, the next slot's own beats behind
       it, a newly armed carrier held over the boundary, a closing beat that waits behind zero fill, and no arm
       pending) and ``close_timeout`` (the last beat 60, 20, 5, 1 and 0 cycles before the timeout, one cycle
       after it and never)
