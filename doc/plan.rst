Kintampo-PSCCH specification
============================

Kintampo-PSCCH is the PSCCH blind decoder and first-stage SCI extractor of the NR V2X modem. It takes the
frequency-domain samples of up to four sidelink carriers at 30 kHz subcarrier spacing from the FFT, estimates
the channel of every PSCCH candidate from its own DMRS, combines the two receive antennas, demaps and
descrambles the QPSK symbols, decodes the polar code with a CRC-aided list decoder and hands one 96-bit record
per candidate to the PSSCH scheduler. It is hardened as one flat ASAP7 block (level ``pscch``, top
``pscch_top``) that runs on the modem DSP clock ``clk_core`` at 850 MHz (1 GHz in the grade of release 1.2),
with a register port on its own 200 MHz clock ``clk_cfg``.

The ports, registers and handshakes are specified in the interface specification (``doc/interface.rst``).
This document describes what the block computes, how the units share the work, and the sizes and margins of
its implementation. The bit-exact reference model is ``model/block.py``; where this text and the model
disagree, the disagreement is a defect of one of them.

Slot and candidates
-------------------

A slot of 0.5 ms holds 14 OFDM symbols. Every enabled carrier has a resource pool of S subchannels
(1 to 10) of 10 PRBs each, so a slot carries up to 40 candidates (4 carriers x 10 subchannels). A candidate
is one subchannel over the carrier's PSCCH symbols, which start at the configured first symbol f (1 after the
AGC symbol, by default) and span two or three symbols. In every PRB of a PSCCH symbol, subcarriers 1, 5 and 9
carry DMRS and the other nine carry QPSK data (TS 38.211, clauses 8.3.2 and 8.4.1.3), so a candidate carries
E = 10 x 9 x 2 = 180 coded bits per symbol, E = 360 or 540 in all.

The SCI format 1-A payload (TS 38.212, clause 8.3.1.1) has A = 20 to 44 bits with the widths that the
resource pool configures. With the 24-bit CRC, K = A + 24 is 44 to 68. The mother code length of
TS 38.212 clause 5.3.1 with n_max = 9 is N = 512 for every allowed case: E = 540 gives n1 = 9 because
540 <= 9/8 x 512 and K/E < 9/16, and E = 360 gives n1 = ceil(log2 360) = 9. Rate matching then repeats
28 bits at E = 540 and punctures 152 at E = 360 (K/E <= 7/16, so never shortening).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Work
     - Rate
   * - Intake (``pscch_intake``)
     - Accepts sample beats, classifies and counts the dropped ones, tracks every carrier's symbol number,
       opens and closes carrier symbols and assembles one PRB of both antennas while the next fills.
     - one beat per cycle peak
   * - Channel estimation (``pscch_chest``)
     - DMRS reference from the Gold sequence, least-squares estimates, cover-code choice, per-PRB channel and
       noise estimates.
     - once per PRB
   * - MMSE combining (``pscch_mmse``)
     - Two-antenna single-layer combining and LLR scaling with one reciprocal per PRB.
     - ``MMSE_CYCLES`` per subcarrier
   * - Demapper (``pscch_demap``)
     - Saturates the LLRs to 6 bits, descrambles them and packs 18 into a 108-bit word per PRB and symbol.
     - one word per PRB
   * - LLR buffer (``pscch_llr_buffer``)
     - Five 256x128 single-port macros holding the slot's 21,600 channel LLRs.
     - one write per PRB
   * - Loader (``pscch_loader``)
     - Rate recovery of one candidate into the decoder's channel buffer.
     - hidden behind decoding
   * - Polar decoder (``pscch_decoder``)
     - CRC-aided successive-cancellation list decoder, L = 4, four processing elements per path, and code
       construction.
     - about 1,900 to 2,000 cycles per candidate
   * - SCI extractor (``pscch_extractor``)
     - Traceback, CRC check in metric order, field extraction, record and output queue.
     - overlapped with decoding
   * - Registers and sequencer (``pscch_regs``, ``pscch_sequencer``, ``pscch_cfg_cdc``)
     - Register file, slot arming and sequencing, timeout, deadline counter, register-port crossing.
     -

Number formats
--------------

All rounding is round half up: a value x scaled by 2^-t is rounded as floor((x + 2^(t-1)) / 2^t) with an
arithmetic shift, so -2.5 rounds to -2 and 2.5 to 3. Saturation is symmetric.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input samples
     - 12-bit two's complement I and Q per antenna
   * - Channel estimate h
     - 13-bit signed per component, saturated to +-4095
   * - Noise figure v
     - 31-bit unsigned, at least 1
   * - Reciprocal table
     - 128 entries of 9 bits (129 to 256)
   * - Channel LLRs (buffer)
     - 6-bit signed, saturated to +-31
   * - Decoder LLRs
     - 8-bit signed, saturated to +-127
   * - Path metrics
     - 10-bit unsigned, saturating at 1023

Front end
---------

Intake and carrier symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~

The FFT sends one carrier symbol at a time, subcarriers in increasing order, each beat tagged with its
carrier, OFDM symbol and subcarrier. The intake tracks the last symbol number seen on every carrier from every
accepted beat, dropped or not, because the tag carries no slot number. An armed carrier opens only at a slot
boundary that it can see: on a beat whose symbol is not beyond the last PSCCH symbol, when the carrier has seen
no beat since reset, when the symbol number fell, or when the previous beat was still before the first PSCCH
symbol. The remaining symbols of an older slot therefore never open or close a newly armed slot.

A carrier symbol closes on ``s_axis_tlast``, on any beat of another carrier or symbol, or on the slot timeout.
A carrier is done when its last PSCCH symbol closes, when a later symbol or a lower symbol number arrives, or at
the timeout. Every PRB of every PSCCH symbol of every enabled carrier reaches the LLR buffer exactly once per
slot and in order, with data when all 12 of its subcarriers were received, or as a zero word when it was
incomplete or missing. Gaps are filled when a later PRB or symbol arrives and when the carrier closes. A
candidate with any zero word is decoded normally and its record is marked incomplete, so a short or broken
stream never hangs the block.

Beats that no slot needs are dropped and counted by reason (idle, carrier not armed, symbol outside the
PSCCH, subcarrier beyond the pool, and out of order), in the order that the interface specification gives. A
106-PRB carrier sends 1,272 subcarriers, so the 72 beyond a 10-subchannel pool are counted as pool drops and
never alias onto the next carrier's rows. A slot closed by the timeout also clears every carrier's last symbol
number, because a stream that stopped inside the first PSCCH symbol would otherwise keep the next slot from
opening. A slot that its beats close keeps them.

Channel and noise estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The PSCCH DMRS (TS 38.211, clause 8.4.1.3) uses the Gold sequence c of clause 5.2.1 with

   c_init = (2^17 (14 n_slot + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31

where n_slot is the armed slot number, l the OFDM symbol and N_ID the carrier's DMRS scrambling identity. The
block counts the DMRS index m = 3n + k' from the first PRB of the carrier's pool (n = 0 .. 10 S - 1), which is
a departure from the standard's common reference point. The 1600-step offset of the generator is applied by a
fixed GF(2) matrix, so a symbol's reference is ready without stepping. We use the unnormalised reference
d(m) = (1 - 2c(2m)) + j(1 - 2c(2m+1)), and the least-squares estimate of DMRS k' is z = y conj(d), which needs
only additions.

Each transmitter multiplies its three DMRS of a PRB by one of three orthogonal codes (1, 1, 1), (1, w, w*)
and (1, w*, w) with w = exp(j 2 pi / 3), chosen at random. Averaging the three estimates without removing the
code gives zero for the other two codes, so the block correlates each PRB with all three codes and keeps the
strongest. With A = z1 + z2, B = z1 - z2 and q(x) = rnd(444 x / 256) (a fixed-point 2 sin 120 degrees), the
doubled correlations per antenna are

   T0 = 2 (z0 + z1 + z2)

   T1 = (2 z0I - AI + q(BQ)) + j (2 z0Q - AQ - q(BI))

   T2 = (2 z0I - AI - q(BQ)) + j (2 z0Q - AQ + q(BI))

The transmitter keeps one code for the whole candidate, so we pool the decision over the subchannel. The
energy of code i, E_i = sum over antennas of |T_i|^2, is added up over the complete PRBs of the same
subchannel and symbol that have arrived so far, starting from zero at the subchannel's first PRB, and PRB p
takes the code with the largest sum up to and including its own energies, the lowest index on a tie.
Zero-filled PRBs add nothing, and ten PRBs fit exactly in 34 bits. The channel estimate still comes from PRB
p's own correlation with the chosen code, h = sat(rnd(T / 8), 4095) per component. At 0 dB a choice per PRB
takes the wrong code in about 27% of the PRBs, the running sum in about 6%, most of them near the start of a
subchannel.

The noise uses the identity sum |z' - mean|^2 = sum |z|^2 - |sum z'|^2 / 3, which holds because the code
has unit modulus. With P the energy of the three raw estimates of an antenna and E its part of the chosen
code's energy, v = sum over antennas of max(0, 12 P - E), and v = 1 if that is 0. For a flat channel v is
about 96 times the noise variance per sample.

MMSE combining and LLR scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For one layer the MMSE estimate is x = h^H y / (|h|^2 + sigma^2). Its bias-corrected max-log LLR for a QPSK
bit reduces to 2 sqrt(2) A Re(h^H y) / sigma^2, so the block forms p = sum over antennas of conj(h) y and
scales it by one reciprocal per PRB. The reciprocal comes from a 128-entry table: with e = floor(log2 v) and
m the seven bits below v's leading one, RECIP[m] = rnd(2^15 / (128 + m)) and 1/v is close to
RECIP[m] 2^-(e+8). With the gain register G (``LLR_GAIN``, reset 64, for which one LSB is about one nat)

   LLR_I = sat(rnd(Re(p) RECIP[m] G / 2^(e+6)), 31)

   LLR_Q = sat(rnd(Im(p) RECIP[m] G / 2^(e+6)), 31)

The unit has ceil(8 / MMSE_CYCLES) product multipliers of 13 x 12 bits and handles one subcarrier every
``MMSE_CYCLES`` cycles. The samples average one subcarrier per six cycles, a PRB per 72 cycles. At
MMSE_CYCLES of 3 and 4 combining keeps its own copy of the data subcarriers, so it overlaps the next PRB's
estimation and a PRB takes about 48 cycles. At 1 and 2 it reads them in place from the intake, which saves
about 600 flops and takes about 66 cycles a PRB. Either way the front end keeps up with the average rate, and
``s_axis_tready`` absorbs bursts.

Demapping and descrambling
~~~~~~~~~~~~~~~~~~~~~~~~~~

The data REs of a PRB are taken in the order 0, 2, 3, 4, 6, 7, 8, 10, 11, and RE j gives LLRs 2j (I) and 2j+1
(Q). PSCCH is mapped first over the PRBs, then over symbols, and scrambled with the Gold sequence initialised
with c_init = 1010 (TS 38.211, clause 8.3.2.1), so coded bit i = (sym x 10 + prb) x 18 + x of a candidate is
negated where c_scr(i) = 1. The 540 scrambling bits are a constant ROM. A word of 18 LLRs (108 bits, LLR x in
bits 6x+5 to 6x) is written at address ((carrier x 10 + subchannel) x 3 + sym) x 10 + prb, in macro
address / 256 at row address mod 256.

LLR buffer
~~~~~~~~~~

The five 256x128 macros hold 1,280 words of which 1,200 are used, with 108 of 128 bits. Writes and the
loader's reads meet on the single-port macros. The demapper's output register holds a word until it is
written, writes always win, and the loader retries, so no LLR is lost. The front end never writes in two
consecutive cycles. The loader reads a candidate only after the front end has reported
every word of its carrier written.

Decoder
-------

Code construction
~~~~~~~~~~~~~~~~~

The information set follows TS 38.212 clause 5.3.1.2. A ROM gives every position i < 512 its rank in the
reliability sequence of Table 5.3.1.2-1 restricted to indices below 512 (0 is the least reliable). At
E = 360, position i is pre-frozen when it is punctured (Jinv(i) < 152, Jinv the inverse sub-block interleaver
of clause 5.4.1.1) or when i < ceil(9N/16 - E/4) = 198. Position i carries information when it is not
pre-frozen and its rank is at least the carrier's threshold T, the largest value for which exactly K positions
qualify. When a slot is armed, a binary search finds T for every enabled carrier on the working copy of its
configuration, eight positions per cycle, and the arm completes when all searches have ended.

The information bits in increasing position carry c' = the input-interleaved CRC-coded payload
(clause 5.3.1.1 with I_IL = 1, Table 5.3.1.1-1). The CRC is CRC24C over 24 ones followed by the payload, as for
DCI in clause 7.3.2, and it is not scrambled (clause 8.3.2). There are no parity-check bits and no channel
interleaver for PSCCH.

Rate recovery
~~~~~~~~~~~~~

The loader reads the candidate's 20 or 30 words and builds the 512 decoder LLRs. At E = 540 the first 28
positions of the interleaved sequence get the sum of their two repetitions. At E = 360 the first 152 are
punctured and set to zero. The sub-block interleaver J(n) = P(floor(n/16)) x 16 + n mod 16 is undone on the
way, so decoder position J(n) takes recovered LLR n. The sums never exceed 62 in magnitude, so the 8-bit
values never saturate. The loader writes 64 rows of eight LLRs into the channel half of path bank 0 or 1 while
the previous candidate decodes from the other.

List decoding
~~~~~~~~~~~~~

The decoder follows the LLR-based list decoder with lazy copy of Balatsoukas-Stimming, Bastani Parizi and
Burg ("LLR-Based Successive Cancellation List Decoding of Polar Codes", IEEE Transactions on Signal
Processing, 2015), with min-sum node updates:

   f(a, b) = sign(a) sign(b) min(|a|, |b|)

   g(a, b, u) = sat(b + (1 - 2u) a, 127)

At a leaf with LLR lambda, deciding bit u adds |lambda| to the path metric when u differs from the hard
decision (1 when lambda < 0). Frozen leaves decide 0 on every path. At an information leaf every valid path
spawns two children, each child is ranked by the key {invalid, metric, 2 x parent + u}, and the four smallest
keys survive in rank order as path slots 0 to 3. Each survivor takes over its parent's bank pointers,
511 partial-sum bits and 240 bits of register-stage LLRs. Only slot 0 is valid at the start, so the list is
full after the second information bit.

Each path owns one 128x64 path bank. A row holds four operand pairs, so one read feeds the path's four
processing elements. The 256- to 32-LLR stage arrays sit in rows 0 to 59 and the channel LLRs in rows 64 to
127 of bank 0 or 1. The 16- to 2-LLR stages are registers, because a bank row is read back only four cycles
after the read that produces it (read, read register, processing element, write) and the short stages would
stall on that. Every cycle all banks read the same row, each path selects its operands from the bank that its
pointer for that stage names, and each path writes only its own bank.

Schedule and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~

A node with M output LLRs takes max(1, M/4) cycles. Summed over the tree of N = 512 this is
7 x 128 + 256 + 512 = 1,664 cycles: each of the stages with 256 down to 4 outputs costs 128 cycles, the
stage with 2 outputs 256 and the 512 leaves one each. A node that reads a bank array written by the node just
before it waits for the last write. Each information leaf adds four cycles for the metrics, the compare and
rank, the selection and the registered copy, because that loop is about 24 gate levels and would not close
in fewer stages at 850 MHz with little SLVT. The model's ``model/schedule.py`` reproduces the RTL's count
exactly, and the count per candidate is recorded with each run.

Survivors and traceback
~~~~~~~~~~~~~~~~~~~~~~~

For information bit k the decoder writes one row of the survivor memory: for every slot its decided bit and
its 2-bit parent slot (12 of 32 bits). Rows 0 to 127 and 128 to 255 serve alternate candidates. The extractor
orders the final slots by metric (slot number on a tie), traces each back from bit K-1, undoes the input
interleaver and checks the CRC. The first slot in that order that passes gives the record. If none passes, the
best-metric slot gives a record with ``crc_ok`` low.

SCI extraction and record
-------------------------

The payload fields of SCI format 1-A are read from a_0 onward with the carrier's configured widths in the
order priority, frequency resource assignment, time resource assignment, resource reservation period, DMRS
pattern, 2nd-stage SCI format, beta offset indicator, number of DMRS port, MCS, additional MCS table indicator,
PSFCH overhead indication and reserved bits. Each field goes right-aligned into a fixed place of the 96-bit
record, which also carries the carrier, subchannel, slot, CRC status, the incomplete mark and the chosen
path's rank and metric, so the scheduler never parses a variable layout. The record layout is in the interface
specification. A four-deep queue decouples the extractor from ``sci_ready``.

Slot sequencing
---------------

Software writes the carrier configuration, then arms a slot with its slot number and carrier mask. The arm
captures the configuration into a pending set at once, so later writes affect only later arms. One slot is in
flight at a time. When the block is idle the pending set moves to the working set, code construction runs and
the slot starts receiving. The slot closes as the interface specification defines it (Sample stream): when the
intake evaluates the beat after which no armed carrier is open, or when it takes the timeout with a carrier
still open. The intake tells the sequencer, and from that one moment the slot stops receiving (``STATUS`` bit 0
falls), its timeout stops, bit 9 is set if the timeout closed it, and beats are held off if an arm is pending.
The slot then waits until every armed carrier has been written in full and ends when its last record has been
taken by the scheduler. An arm made while a slot is in flight waits. Beats are still accepted while the running
slot receives, and are held off with ``s_axis_tready`` only after that slot has closed and until the new one
receives. The few beats that the intake took behind the closing beat wait at its evaluation stage for the new
slot, which decodes them again with its own configuration. A second arm while one is pending is ignored and
flagged. Every armed carrier gives exactly S records per slot.

Decoding order follows the order in which carriers are written in full, subchannels ascending, so the first
carriers of a slot decode while the last are still arriving.

Resets
------

Each reset passes a two-stage synchronizer in its own domain, and every other flop takes the synchronized
reset synchronously, because ASAP7 has no scan flop with an asynchronous reset. The clocks must run during
reset, and each reset is held for at least four cycles of both clocks.

A reset of ``clk_core`` alone empties the front end, decoder and queue, drops ``s_axis_tready`` and
``sci_valid`` (tready by its own copy of the synchronized reset, so no beat is taken on the reset edge), returns
the registers to their reset values and leaves a pending register request unacknowledged until the core is out
of reset, when the core performs it once. The ``clk_cfg`` side has its own synchronizer of the core reset,
which asserts at once and releases on ``clk_cfg``. Because that assertion is asynchronous to ``clk_cfg``, one
flop samples it, and only that sample steers the acknowledge and the handshake. While the sample is high every
stage behind the acknowledge synchronizer is cleared and no acknowledge is accepted, so an acknowledge of an
access that the reset undid never reaches ``cfg_ack``. The request to the core stays raised, and the core, whose
side of the handshake the reset clears, performs it once after its reset. An assertion in the last cycle before
the acknowledge is accepted is sampled only on that edge, so ``cfg_ack`` can rise up to one ``clk_cfg`` cycle
after it. The port then raises the request again at once and has the core perform it once more after the
reset, without a second acknowledge, so a write still takes effect. The read data are captured when the
synchronized acknowledge rises past the stage behind it.

A reset of ``clk_cfg`` alone returns the handshake to idle. The acknowledge synchronizer and the stages behind it
restart at 1, and the port takes a new request only once the synchronizer itself shows the core's acknowledge
low, so neither a stale acknowledge nor that reset value is ever returned.

Throughput and deadline
-----------------------

The last record of a slot must leave within 90,000 core cycles of the last PSCCH sample (three symbol periods
at 30 kHz), so that the PSSCH buffer does not overrun. With every candidate decoded after the last sample, the
plan's budget is

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - 40 candidates x (1,664 compute + 48 bubbles + 4 x 68 selection + 20 handover)
     - 80,160
   * - First candidate's load
     - 100
   * - Front-end tail after the last sample
     - 200
   * - Last traceback, CRC and record
     - 400
   * - Total against 90,000
     - 80,860 (10% margin)

Each cycle that the information-bit loop adds costs 68 x 40 = 2,720 cycles of the margin. The sustained
workload run of the testbench measures the figure (``FIGURE deadline_cycles``) and the ``DEADLINE``
register holds it for the last slot.

Clocking and test
-----------------

``clk_core`` clocks everything but the clk_cfg side of the register port (about 100 flops). Every unit has its
own clock gate behind the wrapper ``pscch_clock_gate``, whose enable is the unit's busy condition ORed with its
synchronized reset, so a gated unit still sees the edges that reset it. ``scan_en`` drives the gates' test
enable. Scan is full, in 16 chains balanced within one flop, stitched by placement after global placement. The
``clk_cfg`` flops sit at the end of one chain behind a lockup latch, and no chain ends on a synchronizer's
first stage. In the ``shift`` mode both clocks run at 100 MHz.

In the ``shift`` mode the tester drives both clocks from one source, so the two trees are timed together.
The ``clk_cfg`` tree (about 100 flops) is far shorter than the ``clk_core`` tree, and its root gets a chain of
buffers that brings its insertion delay to that of ``clk_core``. Without it the register-port crossings would
need hold buffers in shift that break their one-period bound in functional mode. What hold margin shift still
lacks is repaired by a second ECO round that runs with the shift constraints.

The register-port crossing uses two-flop synchronizers in both directions, and the address, data and read
data are qualified by them. The timing of the crossings and of the asynchronous reset inputs is bounded by a
maximum delay of one ``clk_core`` period with the hold check cut.

Timing plan
-----------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 35 ps setup and 10 ps hold uncertainty and
5% derates on cells and nets (10% on the macros, which have only a typical view).

.. list-table::
   :header-rows: 1

   * - Path
     - Plan
   * - MMSE multipliers
     - operands registered, two stages each, no multiplier in the same cycle as an adder tree
   * - Path-metric sort, eight to four
     - all-pairs compare and rank in one cycle from registered metrics, selection in the next
   * - Parent copy into partial sums and pointers
     - registered select, replicated so that no select flop drives more than about 300 loads
   * - Bank read, crossbar, processing element, bank write
     - registered macro output, 4:1 selection and one f or g operation into the write register
   * - Macro inputs
     - about 50 ps of hold at every corner on about 1,200 inputs; the macros' clock pins hang on the register
       tree early enough to cover most of it

Synthesis maps to RVT first, with LVT and SLVT allowed for repair. After timing closes, leakage recovery on
the routed database brings SLVT to at most 28% and RVT to at least 35% of the standard cells (taps, fill and
decap excluded) with setup and hold still met at both corners.

Floorplan and power
-------------------

The netlist entering placement was estimated at 7,600 um2 of cells (9,000 scan flops at 0.36 um2 and the rest
at about 0.10 um2) and the ten macros at 8,497 um2 (five 16.72 x 84 um, four 8.36 x 33.6 um and one
8.36 x 42 um). At 52% starting utilization the core needs (7,600 + 8,497) / 0.52 = 30,960 um2, which a 3:2
rectangle gives as about 215 x 144 um. The full design came out larger (about 9,700 um2 of cells entering
placement, 11,900 of them flops), and the floorplan hook sizes the core from the real netlist: at the RTL
freeze it is 227.664 x 151.200 um (ratio 1.506) inside a die of 231.984 x 155.520 um, at 51.97% starting
utilization. The outline is recorded with every run in ``runs/``.

Data moves west to east. The five LLR macros stand in a row along the north edge from about x = 36 um, with
LLR0 and LLR1 facing channel A, LLR2 and LLR3 facing channel B and the back-to-back pairs abutting, so the
loader gets a 20 um column east of the row. The four path banks stand in two stacks in the north-east around a
channel of about 30 um that holds the processing elements and the read crossbar, and the survivor memory sits
flush with the east edge below them. Macros keep a 2 um halo on their pin sides. Samples enter on the west
edge, records leave on the east edge, and the register, scan, clock and reset pins are on the south edge with
``clk_core`` near the middle.

Signals use M1 to M7 and power M8 and M9. The modem top takes every third M7 track across the block for its
own buses, so those tracks are routing obstructions over the whole block and appear in the LEF, and every wide
bus runs east-west on M4 and M6. The grid has M1 and M2 followpin rails, M8 straps east-west and M9 straps
north-south across the block, and via stacks down to the rails and to the macros' M4 power pins that land only
on M7 tracks left to the block. The static drop limit is 2.5% per rail (17.5 mV at TT), fed in a 40 um array
on M9 that models the modem's bumps over the block. A VDD bump sits on the die centre and the VSS array is
offset by half a pitch in both directions. Each bump is a 16 um pad, which leaves 4 um between the corners of
neighbouring pads of the two rails, and feeds every point where an M9 strap of its rail passes under it. The plan estimates 40 mW at TT, of which 15.3 mW are the
macros (2.0 mW per 256x128, 1.2 mW per 128x64 and 0.5 mW for the 256x32, the specification's figures).
Sign-off adds these figures to the power that the macros' Liberty views give, which the kit's abstract
views already put at several milliwatts for a path bank, so the drop figures rest on abstract, typical-only
SRAM models and are conservative estimates.

Size budget
-----------

The first estimate put the placed block at about 50,000 cells. The synthesized design is larger, and the
corrected plan is about 69,000 placed cells, of which the decoder is about 29,000, with about 11,900 flops
(first estimate 9,000). The decoder grew because every surviving path keeps its own copy of the partial sums
(255 bits) and of the register-stage LLRs (240 bits), and on every information bit each path copies both from
the parent that the list sort picks. That copy is a wide multiplexer in front of each of those flops in all
four paths. The figures below are from synthesis at 1,176 ps (``runs/r04_sizing.rst``) and from the routed
layout.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (first estimate)
     - Cells (corrected plan)
   * - Decoder
     - 18,000
     - about 29,000
   * - Intake, channel estimation, MMSE combining at MMSE_CYCLES = 4 and demapper
     - 15,000
     - about 21,000
   * - Extractor, queue, LLR buffer wrapper, configuration and sequencer
     - 12,000
     - about 9,500
   * - Hold repair, clock tree, port buffers and setup repair
     - 5,000
     - about 9,000
   * - Placed total
     - about 50,000
     - about 69,000

Of the parameters, ``MMSE_CYCLES`` (1 to 4) moves the size most, but only by about 1,000 cells, since
combining is now a small part of the block. It is set to 4, which comes nearest the first estimate of 50,000.
The design is neither padded nor cut to reach a count. The choice and the counts behind it are recorded in
``runs/``.

ECO 1: end-of-slot flag
-----------------------

Release 1.1 adds the end-of-slot flag in bit 84 of the SCI record, so that the PSSCH scheduler can tell from
the record alone which one closes a slot (the rules are in the interface specification). Before 1.1 it had to
count S records for every carrier of the arm's mask, and needed the arm's configuration to do so. The change is
made as an ECO on the signed 1.0 layout. The 1.0 RTL, testbench and flow scripts stay as released, so make
still rebuilds the 1.0 database, and the RTL and test changes are patches in ``eco/eco1/`` that make applies
to a copy of the released sources (``make eco1-src``).

Logic
~~~~~

The flag is worked out when a record is pushed into the output queue and travels with it. At the push the
record is the slot's last when

    accepted + in flight + queued + 1 = expected

where accepted is the sequencer's count of records taken, in flight is the queue's ``record_accepted`` pulse
(the count trails the port by one cycle), queued is the queue level and expected is the slot's S summed over
its carriers (at most 40, so six bits hold every term). Every term is a register. A flag derived at the queue
head from the accepted count alone would miss the last record or rise under a stalled one, and one derived from
``sci_ready`` would add a path from port to port, which the two 590 ps budgets cannot hold. The queue's four
bit-84 registers already exist in 1.0, because synthesis keeps every register, and they sit on scan chain 15.
The ECO changes only their D logic and adds no flop, so the chains, their order and polarity, the clock tree
and the port's register-to-output timing stay as released.

Layout
~~~~~~

The block has no spare cells, so the ECO places new gates. ``eco/eco1/layout.tcl`` (``make eco1``) reads the
final database of 1.0 (the ``leakage`` variant), locks every released cell, adds the gates, moves the four D
pins onto them, legalizes only the new cells, refills, reroutes only the nets whose pins changed and writes
the ``eco1`` variant with its GDS. Nothing is removed: the released driver of each D pin keeps its inputs and
stays placed without a load.

The gates come from ``eco/eco1/pscch_eco1_end_of_slot_next.sv``, which states the patched queue's next value of
bit 84 in the four entries in terms of the released registers' QN outputs, and is synthesized on its own
(``eco/eco1/end_of_slot_next.sdc``). ``scripts/eco_cone.py`` joins its ports to the layout as
``eco/eco1/ports.txt`` lists them, and the layout script finds each register by name. The pop that follows
``sci_ready`` arrives late, about 1,050 ps after the edge at SS, so the module works out both of its cases
from registers and lets the pop choose at the end, two gates before the D pins. It reads the released queue's
inverted pop through a buffer of its own, because the AND gate in front of it starts the block's closest paths
and the ``sci_ready`` port buffer is a slow delay cell. The record counters sit in the sequencer, about
125 um west of the queue, so each of them, the extractor state and the core reset gets a buffer beside its
register before the long branch. The run and its figures are in ``runs/r13_eco1.rst``.

What stays as released: the RTL, testbench and vectors of 1.0, every 1.0 script, the pins and their order, the
outline, the power grid and the reserved M7 tracks, the place and master of every released cell, the clock
tree and the scan chains.

ECO bounds
~~~~~~~~~~

The ECO configuration (``signoff/pscch_eco1.toml``) holds the frozen figures to these bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - Cells added
     - at most 76
     - the gate module's 50 cells and at most one buffer for each of its 26 sources
   * - Cells removed, moved and resized
     - 0
     - only add and rewire, with every released cell locked
   * - Nets rerouted
     - at most 120
     - the ECO must route its 72 new nets, the 26 source nets that gain loads and the 4 released D nets that
       lose one (102), and we allow about 15% for neighbours that the router reshapes
   * - Setup and hold slack, both modes, SS and FF
     - at least +31.261 ps and +18.526 ps
     - release 1.0's figures in ``runs/signoff.csv``, so no margin is given away

Release 1.2: the 1 GHz grade
----------------------------

Release 1.2 is a speed grade of the block for a modem whose DSP clock runs at 1 GHz. It has the function of
release 1.1, end-of-slot flag included, and runs ``clk_core`` at 1,000 ps instead of 1,176 ps. The die, the
signal pins and their order are those of release 1.0, so the modem top can place either grade in the same
spot and wire it the same way. Every other target of the block stands: the port budgets in nanoseconds, the
crossing bounds of one core period, the static drop limit, the Vt mix after leakage recovery, the deadline in
cycles, the 16 balanced scan chains and the layer rules with every third M7 track left to the top.

The figures below name their run. R12 is the released 1.0 layout, R14 the routed 1.0 layout timed with the
grade's constraints, R15 the grade's first layout with the synthesis and source checks that it starts
from, and R16 the grade's final layout with its own grid.

Timed at SS with the grade's constraints, the routed 1.0 layout fails 2,406 endpoints, with a WNS of
-148.8 ps and a TNS of -125.8 ns (R14, ``scripts/timing_by_unit.tcl`` and ``scripts/endpoint_units.py``).

.. list-table:: Failing endpoints of the 1.0 layout at 1,000 ps, SS (R14)
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst slack (ps)
   * - ``u_frontend.u_intake``
     - 716
     - -148.8
   * - ``u_frontend.u_chest``
     - 175
     - -148.4
   * - ``u_frontend.u_mmse``
     - 73
     - -143.9
   * - ``u_extractor.u_sci_queue``
     - 391
     - -120.8
   * - ``u_decoder`` path banks ``g_path[0]`` to ``g_path[3]``
     - 971 (245, 244, 242, 240)
     - -114.9
   * - ``u_decoder`` control
     - 60
     - -83.3
   * - ``u_decoder.u_sort``
     - 14
     - -47.6
   * - ``u_loader``
     - 6
     - -29.6

The worst register paths end in chains of full-adder cells: the channel-estimation correlator (``corr_q``),
the MMSE partial products and the intake's address (``tok_addr``). At 850 MHz synthesis could build those
sums as ripple carries, and at 1 GHz it must build them wide and fast, which is a matter of synthesis
settings. The queue fails for another reason. Its failing paths start at ``sci_ready``, and no mapping of the
1.0 queue fits in the time that this port leaves at 1,000 ps. The grade is therefore a new implementation
from RTL: the released RTL with ECO 1's patch (``eco/eco1/rtl.patch``) and the grade's own
(``grade/1ghz/rtl.patch``), synthesized with ``tools/synth_1ghz.tcl`` and laid out with
``flow/1ghz/config.mk`` and ``flow/1ghz/floorplan.tcl``. make builds it in ``build/1ghz/`` (``make
grade-STAGE``, for example ``make grade-synth``), and sign-off reads ``signoff/pscch_1ghz.toml`` with the
locked limits in ``signoff/pscch_1ghz.limits.toml``.

RTL
~~~

The 1.0 queue shifts its entries towards the head on every pop, so the pop (``entry_valid[0] && sci_ready``)
selects the next value of every entry register, of the level and of the statistics pulses. On the 1.0 layout
at 1,000 ps, ``scripts/sci_ready_paths.tcl`` finds 393 endpoints behind ``sci_ready``, with a worst setup of
-127.9 ps at SS and a worst hold of +54.0 ps at FF (R14). The queue's single clock gate is not among them.
Its enable is ``push | entry_valid[0] | record_accepted``, all registers or the push, with +244.0 ps of setup
slack and no path from ``sci_ready`` (R14). The port leaves about 200 ps of logic in front of a register
(Port budgets below). That holds one select, but not the pop's fan-out to the selects of 388 registers.

The grade's queue holds its four entries in place. A push writes the entry under the write pointer through
that entry's own clock gate, which only a push to that entry opens, and the port shows the entry under the
read pointer. ``sci_ready`` loads only the read pointer, the level and ``sci_valid``, each through one 2:1
select between two next values that are computed from registers and the push before it arrives, so no clock
gate enable depends on it. Registering the read pointer alone would not be enough. Entries that still shift,
or a gate that the pop opens, keep ``sci_ready`` in front of hundreds of selects or of a clock-gating check,
and the gate's clock arrives ahead of the registers' and leaves even less time (Design review, row G1).

.. list-table:: Output queue of the grade (``pscch_sci_queue``)
   :header-rows: 1
   :widths: 26 8 66

   * - Register
     - Bits
     - Next value
   * - ``g_entry[i].record`` (i = 0 to 3)
     - 85
     - the pushed record with the end-of-slot flag in bit 84, on a push while ``write_pointer`` is i
   * - ``write_pointer``
     - 2
     - plus one on a push
   * - ``read_pointer``
     - 2
     - plus ``sci_valid`` when ``sci_ready`` is high, else held
   * - ``queue_level``
     - 3
     - level + push - ``sci_valid`` when ``sci_ready`` is high, else level + push
   * - ``sci_valid``
     - 1
     - level > 1 or push when ``sci_ready`` is high, else ``sci_valid`` or push
   * - ``previous_read_pointer``
     - 2
     - ``read_pointer``, every cycle

``sci_data`` is the entry under ``read_pointer`` with bits 95:85 at zero, which are not stored, so the entries
hold 340 bits where the 1.0 queue held 384. A core reset clears every register of the table, the entries
through their gates, which the reset opens. ``full`` is bit 2 of the level. The pulses ``record_accepted``,
``record_crc_ok`` and ``record_crc_fail`` come from ``read_pointer`` differing from ``previous_read_pointer``
and from bit 55 of the entry under ``previous_read_pointer``, so they follow a transfer by one cycle as in
1.1, which the end-of-slot flag and the ``RECORDS`` counters rely on. The popped entry still holds its record
in that cycle, because the extractor never pushes into a full queue.

The patch also pads three reads whose index can pass the end of its vector: the incomplete mask by
subchannel in the sequencer (10 bits, padded to 16), the LLR pairs of a word in the loader (9 pairs, padded
to 16, with pair 9 at zero in place of the compare for a request that starts on pair 8) and the path bits by
position in the extractor (68 bits, padded to 128). Every index that the design produces reads as before,
and any other index now reads zero in the simulator and in synthesis alike.

Synthesis
~~~~~~~~~

``tools/synth_1ghz.tcl`` maps at SS with RVT first and LVT and SLVT allowed, keeps flops and latches RVT and
keeps every register with its RTL name and polarity, as 1.0's script does. Three settings differ, and each
answers a report of the grade's first synthesis tries (R15).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Setting
     - Reason
   * - Clock latency 0 on ``clk_core`` and ``clk_cfg``
     - With its own clock-tree estimate synthesis counted a tree of about 157 ps against the SCI outputs,
       while the port budgets count from the registers' mean clock arrival. The first try missed the clock by
       154 ps, all of it on ``read_pointer`` to ``sci_data``, and then aimed the whole clock at what was in
       reach. With zero latency the clock was met with 1 ps to spare by the estimate.
   * - Late derate of 1.10 on cells and nets, 5% over layout's
     - The carry networks of the long sums are built wide (parallel prefix) and their cones take LVT and
       SLVT, rather than closing on the estimate with ripple carries that layout then misses. The estimate
       lists the sums that it builds whole, radix-4 products of 26 x 9, 26 x 8 and 16 x 8 among them, as
       built for speed.
   * - High effort
     - A second build at the sized cells. The clock is met with 4 ps to spare by the estimate.

.. list-table:: Synthesis of 1.0 and of the grade
   :header-rows: 1

   * - Figure
     - 1.0 at 1,176 ps (R12)
     - Grade at 1,000 ps (R15)
   * - Cells
     - 59,543
     - 59,089, of them 11,829 registers
   * - Standard-cell area
     - 8,527.8 um2
     - 8,470.5 um2
   * - Cells by Vt (RVT, LVT, SLVT)
     - 87.9%, 6.9%, 5.2%
     - 79.6%, 13.7%, 6.7%

Layout
~~~~~~

``flow/1ghz/config.mk`` takes 1.0's layout settings and changes three of them. The flow reads the grade's
constraints. ``flow/1ghz/floorplan.tcl`` keeps the area count of 1.0's floorplan hook but puts 1.0's core of
227.664 x 151.200 um in place of a sized one, inside the 1.0 die of 231.984 x 155.520 um, and reports the
start utilization on its ``pscch grade outline`` line. The power grid is reinforced over the path banks and
the survivor memory (Power below). Macro placement, pins, the M7 reservation, scan stitching in 16 stripes,
the clock-tree hook and the 20 ps hold margin are 1.0's, and sign-off compares the pins, their order and the
outline with 1.0's final layout.

The first layout of the grade (R15) starts at 51.80%. After detailed placement, functional setup with ideal
clocks is +25.1 ps. The flow's own report shows -84.3 ps there, only from ``scan_en`` to the scan-enable pins,
before the ``scan_en`` tree is repaired. The flow's constraints leave ``scan_en`` free at 1,000 ps, whereas
sign-off holds it at 0 in ``func`` and times it at 10 ns in ``shift``. After the clock tree and repair, the
flow's estimate reads +7.0 ps of setup and +19.5 ps of hold, with 4,304 hold buffers (R15).

Port budgets
~~~~~~~~~~~~

The port budgets stay in nanoseconds, because the neighbours' own delays and the wires across the modem do
not shrink with the clock. The test ports and reset inputs keep 40% of the period, 400 ps, and the crossings
between the clocks and the paths from the reset pins to their synchronizers are bounded to one core period,
1,000 ps. The table gives what each budget leaves inside the block, the period less the budget and the 35 ps
setup uncertainty, counted from the registers' mean clock arrival.

.. list-table:: Time left in the block, functional mode
   :header-rows: 1

   * - Ports
     - Budget
     - Left at 1,176 ps
     - Left at 1,000 ps
   * - Samples, ``s_axis_tready`` included
     - 470 ps
     - 671 ps
     - 495 ps
   * - Records, ``sci_ready`` included
     - 590 ps
     - 551 ps
     - 375 ps
   * - Register port (``clk_cfg`` at 5 ns)
     - 2.0 ns
     - 2,965 ps
     - 2,965 ps
   * - Scan and reset inputs, scan outputs
     - 40% of the period (470 ps, then 400 ps)
     - 671 ps
     - 565 ps

The SCI port is the tight one. The mean clock arrival at the port registers is about 289 ps at SS on 1.0's
tree (R12), so ``sci_ready`` reaches the pin 289 + 590 = 879 ps after the edge at the clock pin, and the next
edge reaches the queue at about 1,289 - 35 = 1,254 ps. That leaves 375 ps from the pin to a D pin. The
minimum input delay is 0 ps, so hold repair puts a delay cell of about 120 ps at the port, which leaves about
255 ps, and after the wire from the east edge and the register's setup time about 200 ps of logic. In the
grade that logic is the 2:1 select in front of six registers.

The output side has the same 375 ps, from the read pointer's clock to the ``sci_data`` pins. In 1.1 the pins
were driven straight from the head entry's registers. In the grade the path runs from ``read_pointer``
through its fan-out to the 85 selects, one 4:1 select per bit and the output buffer to the east edge.
``sci_valid`` still leaves from its own register. This is the path on which synthesis with its own tree
estimate missed, and it is the one to watch in layout.

Power
~~~~~

The specification's macro powers are for accesses at 850 MHz, and sign-off scales them by 1.176 for the
grade, to 2.36 mW per 256x128, 1.42 mW per 128x64 and 0.59 mW for the 256x32. The 1.0 layout read a static
drop of 2.25% on VDD at ``u_decoder.u_bank_2`` (R12). About 1.18 times the power would give about 2.65%
against the 2.5% limit, while VSS, at 1.46%, would stay inside it. The die and so the bump array are those of
1.0, and the grid is reinforced over the path banks and the survivor memory as the grade's grid scripts
describe. The cause lay elsewhere than the plan first assumed. The VDD bumps over the east edge sit 4 um
off the die, and the last M9 strap under their pads was VSS, so the banks along that edge drew all their
VDD current sideways through M8 from the bump column 40 um west. The grade adds a VDD M9 strap along the east
edge under those pads, and M8 bars with V8 cuts along the VDD pins of the path banks and the survivor memory
(``flow/1ghz/post_pdn_banks.tcl``, ``runs/r16_1ghz_grid.rst``). Nothing is added below M8. The final layout
reads VDD 0.94% and VSS 1.71% (R16).

Threshold voltage, cells and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis already takes more low-Vt cells than for 1.0 (6.7% SLVT in R15 against 5.2% in R12). We plan for at
most about 20% SLVT at timing closure, which leaves leakage recovery eight points of room to the
specification's limits of at most 28% SLVT and at least 35% RVT, reached with setup and hold still met at both
corners. Recovery brought 1.0 to 1.8% SLVT and 93.3% RVT (R12).

1.0 grew from 59,543 cells in synthesis to 68,866 placed (R12), about 9,300 cells of hold repair, clock tree,
port buffers and setup repair. The grade starts from 59,089 cells (R15), and we expect about 72,000 placed,
because setup repair at 1,000 ps and hold repair on the faster cones add more than they did at 850 MHz.

The grade keeps 1.0's outline, whose core started 1.0's netlist at 51.97%. Faster adders and upsizing add
area, so we expected the grade to start at 52.5% to 53%. It starts at 51.80% (R15), within a point of 52%,
because the new queue stores 340 bits without shift multiplexers where 1.0 stored 384 bits behind them, and
that saves more than the faster arithmetic costs (8,470.5 um2 of standard cells in synthesis against 1.0's
8,527.8 um2). A start above 53% is traced to its source before anything else changes (Design review, row G2).

Deadline and verification
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade changes no cycle of the schedule. The grade's RTL passes all 11 runs of the 1.1 testbench, with the
workload's deadline figure at 57,408 cycles as for 1.1, and sign-off's bench (15 of 15 items) and coverage
checks (R15). The bound stays 90,000 cycles, which at 1 GHz is 90 us, less in time than the three
symbol periods that it stands for at 850 MHz.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Final layout
   * - Setup slack, both modes, SS
     - at least 0
     - +30.6 ps in ``func``, +4.84 ns in ``shift`` (R16)
   * - Hold slack, both modes, FF
     - at least 0
     - +15.96 ps, both modes (R16)
   * - Setup of every path from ``sci_ready``, SS
     - at least 0
     - +42.6 ps, ``queue_level[2]``; six endpoints (R16)
   * - Hold of every path from ``sci_ready``, FF
     - at least 0
     - +31.5 ps, ``sci_valid`` (R16)
   * - Setup from ``read_pointer`` to ``sci_data``, SS
     - at least 0
     - +76.9 ps, ``sci_data[60]`` (R16)
   * - Static drop, VDD and VSS
     - at most 2.5% each
     - 0.94% and 1.71% (R16)
   * - Vt mix after leakage recovery
     - SLVT at most 28%, RVT at least 35%
     - SLVT 2.8%, LVT 5.8%, RVT 91.4% (R16)
   * - Placed standard cells
     - about 72,000
     - 69,462 (R16)
   * - Start utilization in the 1.0 outline
     - within a point of 52%
     - 51.80% (R15)
   * - Deadline on the workload
     - at most 90,000 cycles
     - 57,408 cycles (R15)

Release 1.3: power recovery at 850 MHz
--------------------------------------

Release 1.3 is the 850 MHz block with the function of release 1.1, ``clk_core`` at 1,176 ps, the die, signal
pins and pin order of release 1.0, and every target of the specification as for 1.0, with power on the
workload at TT of at most 36.0 mW. The block's budget is 40 mW, 15.3 mW of it the specification's macro
figures. The goal lies 10% under the budget because the memories' power comes from their abstract views.
Releases 1.0 and 1.1 read 49.3 mW (R12, R13).

The figures below name their run. R17 is the release run of 291533e, whose 1.0 layout (``pscch``) gives the
figures before the change. R18 is 1.3's first layout, R19 the second, R20 a try judged at the clock tree,
R21 the final layout with its recorded sign-off, and R22 the release run (``runs/r18_lowpower.rst``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power report of the 1.0 layout in R17 (``power/instances.tsv``, with ``power/clocks.log`` for the
clock and register groups), summed by part with ``scripts/power_by_part.py``:

.. list-table:: Power on the workload at TT by part, release 1.0 (R17)
   :header-rows: 1
   :widths: 26 10 64

   * - Part
     - mW
     - What the workload's activity shows
   * - Specification's macro figures
     - 15.30
     - fixed, added by sign-off to each macro instance
   * - Four path banks (fakeregfile_128x64)
     - 18.82
     - ``rclk`` and ``wclk`` of every bank have a rising edge in every cycle, at 1.345 pJ an edge in the
       macro's Liberty, while ``ren_in`` is high in 18.4% of cycles and ``wen_in`` in 14.7% to 15.6%
   * - Survivor memory (fakeram7_256x32)
     - 2.42
     - ``clk`` has an edge in every cycle, ``ce_in`` is high in 3.9%
   * - Five LLR macros (fakeram_256x128)
     - 2.26
     - the five share the LLR buffer's gate, whose clock has an edge in 14.1% of cycles (high 7.0% of the
       time), while each macro is enabled in 0.8% to 1.1%
   * - Registers
     - 6.18
     - intake 1.28, channel estimation 0.74, MMSE 0.55, each list path 0.41, the rest of the decoder 1.15
   * - Clock tree and clock gates
     - 2.99
     -
   * - Other logic
     - 1.30
     - glitches are not counted by sign-off
   * - Sum
     - 49.27
     - sign-off's total

The overshoot lies in memory clocks that no access needs. Each clock edge costs a bank its full clock energy
whether it reads, writes or neither. The logic stays under its share.

What changes
~~~~~~~~~~~~

The sources are those of 1.2 (the released RTL with ``eco/eco1/`` and ``grade/1ghz/``, whose queue clocks an
entry only on its push) with the revision's patch ``lowpower/rtl.patch`` and ``lowpower/design.patch``,
applied by make to a copy in ``build/lowpower/src``. The testbench is the 1.1 testbench unchanged, so the
workload that sets the activity is the one that every earlier release was measured on. make builds the
revision in ``build/lowpower/`` (``make lowpower-STAGE``), with 1.0's constraints at 1,176 ps and 1.0's
synthesis script ``tools/synth.tcl``, which no report gave a reason to change: the revision's synthesis
estimate is -77.3 ps with ideal clocks, against -99.8 ps for 1.0's sources.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Change
     - Design
   * - Memory clocks
     - Each of the 14 macro clock pins has a gate of its own inside its wrapper (``pscch_bank_ram``,
       ``pscch_survivor_ram``, ``pscch_llr_ram``), the module ``pscch_memory_clock_gate``: an ICGx4, whose
       enable is that pin's registered access enable and whose test enable is ``scan_en``. A bank's read
       clock opens on its read enable and its write clock on its write enable, the survivor memory and each
       LLR macro on its chip enable. The ICGx4 drives the 25 fF pin within the macros' 227 ps slew limit at
       SS, where the wrapper's ICGx1 would give about 400 ps (Design review, P2)
   * - LLR memory gates
     - The five LLR gates take the LLR buffer's own clock, ahead of the buffer's gate. A high chip enable also
       opens the buffer's gate, so each macro sees the same edges as behind it, but one gate instead of two
       lies between the tree and the macro pin, which must be clocked ahead of the registers that drive it
   * - Read-data registers
     - The register at each macro's read port is clocked through its own gate (``pscch_clock_gate``, an
       ICGx1, opened in reset as every unit gate is), opened by the read enable delayed one cycle, and holds
       otherwise. The delay is one flop per macro, ``read_done``: a bank's read enable, or the chip enable
       without the write enable for the single-port memories. A select on each flop would cost a cell per
       bit (828 bits) and save nothing, since the flops would still be clocked (Design review, P4). Every
       reader samples these registers only after a read, under its own valid, and the macros hold their read
       data between reads, so the registers hold the same value as before in every cycle that a reader looks
   * - Memory clock step of the layout
     - The step before the tree (``flow/lowpower/cts_pre.tcl``) finds each memory pin's gate, the cell that
       drives its net, and takes the gate's clock pin off the tree. A memory pin without a gate stops the
       flow. The step after the tree (``flow/lowpower/cts_post.tcl``) places each gate beside its macro's
       pin edge and hangs it on the register tree (Design review, P1), then runs release 1.0's step, which
       finds no memory pin of its own to hang
   * - Registers elsewhere
     - No further register gating (Targets below gives the reason)

No change adds a cycle anywhere, and so none to the decoder's information-bit loop. The ports and the
registers do not change (``doc/interface.rst``, Release 1.3).

Budgets
~~~~~~~

.. list-table:: Power by part, before and expected after
   :header-rows: 1

   * - Part
     - 1.0 (R17)
     - Expected
     - Reason
   * - Specification's macro figures
     - 15.30
     - 15.30
     - fixed
   * - Four path banks
     - 18.82
     - about 3.6
     - clock edges only with the enables, 18.4% and 15.2% of cycles: about 15.2 mW less
   * - Survivor memory
     - 2.42
     - about 0.2
     - edges in 3.9% of cycles: 2.2 mW less
   * - Five LLR macros
     - 2.26
     - about 1.5
     - edges in 1.1% of cycles instead of 14.1%: 0.7 mW less, as the plan expects (Design review, P3); leakage
       and data pins stay
   * - Registers
     - 6.18
     - about 6.0
     - the read-data registers' 0.38 mW falls to about 0.1
   * - Clock tree and gates
     - 2.99
     - about 3.0
     - 24 more gates and 10 flops
   * - Other logic
     - 1.30
     - about 1.3
     -
   * - Sum
     - 49.27
     - about 31
     - goal 36.0

The memory gates' enables are registers, which change just after a clock edge, so each gate's enable path
is a register's clock-to-output and a wire, with most of the period to spare. Sign-off's ``slack`` check
times every gate's enable pin as an endpoint, at SS for setup and at FF for hold, with the rest, and
``scripts/memory_clock_pins.tcl`` reports the worst of the 24 new enables. The read-data gates are enabled
by the ``read_done`` flops in the same way.

Each gate adds its own delay to its memory pin, about 110 ps for an ICGx4 into 25 fF at SS, where 1.0's
BUFx16f took about 30 ps. The step therefore aims each gate's memory pin 50 ps ahead of the mean clock
arrival of the registers that launch into that memory, 1.0's lead, and tries the four nets of the branch
whose arrival plus a first 90 ps estimate comes nearest that aim, and the branch's root unless that is the
clock port's own net, which stays the top's to drive, with the gate in place; it keeps the one whose memory
pin lands nearest the aim, an early pin before a late one, and passes over a net whose slew at the gate passes
200 ps (the clock pins' limit is 320 ps at SS). A memory pin that
arrives late costs hold at each of its inputs, which hold repair at FF then buys with delay cells; an early
one costs only setup into the memory, which has over 580 ps of slack. Hold at the macro inputs is read at FF
once the gates are in, against 1.0's (Targets).

The grid stays 1.0's, so that the top's power hookup is that of 1.1: the memories draw less, and the static
drop can only fall. Leakage recovery runs as for 1.0 to at most 28% SLVT and at least 35% RVT, with setup and
hold met at both corners. The cells grow by the 14 memory gates, the 10 read-data gates and the 10
``read_done`` flops, about 69,000 placed as for 1.0, and the deadline stays 57,408 cycles.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Final layout (R21)
   * - Power on the workload at TT
     - at most 36.0 mW
     - 30.06 mW (R21)
   * - Setup slack, both modes, SS
     - at least 0
     - +32.7 ps in ``func``, +4.86 ns in ``shift`` (R21)
   * - Hold slack, both modes, FF
     - at least 0
     - +18.44 ps, both modes (R21)
   * - Hold at the memory inputs, FF
     - at least 0, against 1.0's
     - +27.6 ps, worst of the ten memories (1.0: +21.0 ps) (R21)
   * - Memory clock pins, arrival at SS and FF
     - report, against 1.0's
     - SS 219.0 to 268.7 ps (1.0: 239.8 to 299.9 ps), slew at most 81.7 ps; FF 139.0 to 185.0 ps (1.0: 147.2 to 182.5 ps) (R21)
   * - Setup and hold at the 24 new gate enables
     - at least 0
     - +185.3 ps setup at SS, +80.5 ps hold at FF (R21)
   * - Static drop, VDD and VSS
     - at most 2.5% each
     - 0.80% and 0.60% (R21; 1.0: 2.25% and 1.46%)
   * - Vt mix after leakage recovery
     - SLVT at most 28%, RVT at least 35%
     - SLVT 2.0%, LVT 4.7%, RVT 93.3% (R21)
   * - Placed standard cells
     - about 69,000
     - 70,737, cell area 10,227 um2 (R21)
   * - Deadline on the workload
     - at most 90,000 cycles
     - 57,408 cycles (R21)

Sign-off's power report of the final layout (R21) by part, against 1.0's:

.. list-table:: Power on the workload at TT by part, mW
   :header-rows: 1

   * - Part
     - 1.0 (R17)
     - 1.3 (R21)
   * - Specification's macro figures
     - 15.30
     - 15.30
   * - Four path banks
     - 18.82
     - 3.59
   * - Survivor memory
     - 2.42
     - 0.22
   * - Five LLR macros
     - 2.26
     - 0.76
   * - Registers
     - 6.18
     - 5.92
   * - Clock tree and gates
     - 2.99
     - 2.94
   * - Other logic
     - 1.30
     - 1.34
   * - Sum, sign-off's total
     - 49.27
     - 30.06

Each memory clock pin now has a rising edge only in the cycles that access it: a bank's read clock in 18.4% of
cycles and its write clock in 14.7% to 15.6%, the survivor memory's in 3.9%, and each LLR macro's in 0.8% to
1.1%. The LLR macros gave back 1.5 mW rather than the 0.7 mW that the plan expected (Design review, P3), because
their shared gate had passed an edge in 14.1% of cycles, twice the 7.0% that its duty suggests. The read-data
registers fell from 0.38 to 0.10 mW.

The memory pins do not keep 1.0's lead. The aim lies ahead of every tap that the tree offers near the memories
once a gate's 96 to 115 ps are added, and a feed of their own from the clock port came later still (R20).
At SS they arrive within -10.8 to +16.3 ps of the mean clock of the registers that launch into them, where
1.0's came 13.7 to 82.7 ps ahead, and at FF within -4.1 to +30.2 ps (1.0: -1.0 to +40.2 ps). Hold repair
covers the difference: the flow inserted 6,511 hold buffers against 1.0's 5,040, and the layout has 70,737
cells against 68,866. Hold at the memory inputs at FF is +27.6 ps at worst, above 1.0's +21.0 ps, and their
setup at SS +584.7 ps.

Register gating beyond the read-data registers was not added. After the memory clocks, the registers draw
5.92 mW. A flop whose data never change draws about 1.07 uW at 850 MHz (the reset synchronizers', clocked in
every cycle), and the intake's flops draw 0.75 uW each and channel estimation's 0.77 uW, so their power is
mostly their clock pins' while their unit's gate is open. Gates on their enabled register groups could give
back a part of the 2.0 mW that the two units draw, at the cost of clock-gate enables that come out of each
unit's logic rather than from registers. With the goal met at 30.06 mW, 5.9 mW under its limit, that trade was
not taken, and no cycle was added anywhere.

Release 1.4: spare cells for metal-only fixes
---------------------------------------------

Release 1.4 is release 1.3 with groups of spare cells spread over the standard-cell area, so that a later
functional fix can be made in the metal and via masks alone. Releases 1.0 to 1.3 have no spare cells, and any
fix to them needs a new set of base-layer masks. The function (1.1's), the 850 MHz clock, the power goal of at
most 36.0 mW on the workload, and the die, signal pins, pin order and grid of 1.0 are those of 1.3. The sources
are 1.3's, unchanged, and only the layout differs. The first metal-only fix on this base will be a release of its
own. We size the spares for a control change of about 40 gates and 4 flops near any control unit, made from the
groups within 25 um of it.

The figures below name their run. R23 is the spare step tried five times at placement, R24 the final layout
with its recorded sign-off, and R25 the release run (``runs/r23_spares.rst``).

The spare group
~~~~~~~~~~~~~~~

Every group holds the same 23 cells, tied low, with every gate output left open:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - What a fix uses it for
   * - INVx2, RVT
     - 2
     - a polarity change, a missing inversion in front of a select
   * - INVx2, LVT
     - 2
     - the same on a path that has little setup slack to give
   * - BUFx4
     - 1
     - a new or longer net to drive, or a delay on a short path
   * - NAND2x1, NOR2x1
     - 3 each
     - any small function of two or three terms, such as a new qualifying condition on an enable
   * - AND2x2, OR2x2
     - 1 each
     - a gating or merging term where an inverter would cost a second cell
   * - AOI22x1, OAI22x1
     - 2 each
     - a 2:1 select with an inverter, or an and-or term of a next-state function
   * - XOR2x1, XNOR2x1
     - 1 each
     - a compare or parity bit, and with a NAND2 a half adder for a counter fix
   * - SDFHx1
     - 2
     - a new state bit; it is the design's own scan flop, so it is already on a chain
   * - TIELOx1
     - 2
     - the ties of the group's own inputs

Every cell but the two LVT inverters is RVT. A group is 10.314 um of row, 2.785 um2, laid out in three rows
about 3.5 um long. Its 43 inputs (41 gate inputs and the two flops' D) are split between its two ties, 21 and
22 pins each over a few microns of wire. The SDC sets no fanout or capacitance limit, and the kit's TIELOx1 has
no capacitance limit of its own, so two ties a group suffice. The flops' CLK pins are on the register tree and
their SI, SE and QN on the scan chains, like every other scan flop.

Spread
~~~~~~

The coarse sites form a 24 um lattice over the core, alternate rows offset by half a pitch. The core is
227.664 x 151.200 um, and we take as many rows and columns as leave at most a quarter pitch (6 um) between the
outer ones and the core's edges: 7 rows at y = 5.76 + 24k um, 3.6 um from the south and north edges, with 10
sites at x = 7.992 + 24k in the even rows and 9 at x = 19.992 + 24k in the odd rows, 67 sites in all. Inside the
lattice no point lies more than 18 um (Manhattan) from a site. Along the west and east edges, where every other
row stops 17.8 um short, the worst point lies 23.8 um from a site.

A second set at half that pitch covers the control units (``u_sequencer``, ``u_extractor`` with the SCI queue,
and ``u_regs``), where control fixes are likeliest and where ECO 1 lay. A point of the 12 um lattice that holds
the coarse one is kept when the 12 um square around it holds, from those units alone, at least a quarter of the
cells that such a square holds at the mean density of the free core. At 1.3's global placement the mean is 371
cells, so a fine site needs 93 control cells. Five fine sites are kept, around the sequencer and the
configuration registers and over the extractor.

A site inside a macro, its halo or a placement blockage moves to the nearest free place in the rows, or is
dropped where a group already kept lies within half its own pitch of that place. A functional cell that still
lies beyond the cover, less a 1.5 um margin for legalization, gets a group at the free place nearest to it. All
of this is computed by query from the core box, the rows, the macros and the placement blockages in the global
placement hook, so no coordinate is typed in.

.. list-table:: Sites of the final layout (R24)
   :header-rows: 1
   :widths: 60 40

   * - Sites
     - Groups
   * - Coarse sites in free rows
     - 47
   * - Fine sites
     - 5
   * - Blocked coarse sites moved to the nearest free rows
     - 15
   * - Blocked coarse sites dropped, a kept group within 12 um
     - 5 (none placed)
   * - Added for the cover (an output buffer on the east edge below the survivor memory)
     - 1
   * - Total
     - 68

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Budget
     - Plan
     - Derived for this layout
   * - Groups
     - about 57
     - 68: 67 coarse sites less 5 dropped, 5 fine, 1 for the cover
   * - Spare cells and area
     - about 1,300 cells, 160 um2
     - 1,564 cells (136 flops), 189.4 um2
   * - Share of the functional standard-cell area
     - 1.0% to 2.0%
     - 1.94% at placement (9,767.8 um2), 1.87% on the final layout (10,135.0 um2)
   * - Cover
     - every functional cell within 25 um of a whole group
     - up to 23.8 um by the lattice alone, at the west and east edges
   * - Starting utilization
     - 51.92% functional, about 52.4% with spares
     - 51.92% and 52.47% (the spares add 0.55 points)
   * - Final utilization
     - about 54.9%, 0.5 points of it spares
     - 54.13% functional (1.3: 54.40%) and 54.68% with the spares, the functional part held to 51.5% to 54.5%
   * - Placed cells
     - about 72,000
     - 70,795: 69,231 functional and 1,564 spares (1.3: 70,737)
   * - Every other target
     - as for 1.3
     - as for 1.3

A fix of 40 gates and 4 flops takes three groups (57 gates and 6 flops). On the final layout (R24), 14 groups lie
within 25 um of some cell of the sequencer, 19 of the extractor and 14 of the configuration registers. Counted
from each cell of those units, at least three groups lie within 25 um of 89% of the sequencer's cells, 62% of
the extractor's and 96% of the registers', and at least two of every cell but 9% of the extractor's, which
spreads from the SCI queue on the east edge to the middle of the die.

A lattice of 6 rows would hold 57 coarse sites, but it leaves 15.6 um to the south and north edges, and in the
first try the port buffers on the south edge lay up to 29 um from a group. With 7 rows the edges lie within the
cover, at 11 more groups, and the share stays under 2.0%. The cover is measured from each functional cell's centre to the
centre of the box of a whole group, and a whole group is one with all 23 of its cells.

Names
~~~~~

Every spare is named ``spare_gNN_FUNCTION_K``, with the group number NN from 01, south to north and then west to
east, and K counted from 1 for each function within the group: ``inv`` (1 and 2 RVT, 3 and 4 LVT), ``buf``,
``nand2``, ``nor2``, ``and2``, ``or2``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2`` and ``sdff``. The ties are
``spare_gNN_tielo_K`` and their nets ``spare_gNN_tie_K``. For example ``spare_g07_nand2_1`` is the first NAND2 of
group 7. The spare list in ``views/spares/pscch_spares.txt`` gives each spare's function, master, group and
lower-left corner, and each spare flop's chain and its position from ``scan_in``.

Insertion
~~~~~~~~~

The spare step runs in the global placement hook of the revision (``flow/spares/spare_cells.tcl``), ahead of
scan stitching, detailed placement and the clock tree. It computes the sites, creates and places each group
FIRM in three rows at its site, ties every gate input and every flop's D to a tie of its own group (never to a
rail), puts the flops' CLK on ``clk_core``'s net and their SE on ``scan_en``'s net, runs ``global_connect``, and
only then sets dont_touch on the gates and ties, because a dont_touch instance can no longer be connected
(Design review, S4). The flops stay free of dont_touch, because a dont_touch flop stops the tree builder. The
scan stitcher then builds the 16 chains over the functional and spare flops alike (Design review, S1), and the
clock tree, routing, the hold ECO and leakage recovery run as for 1.3. Leakage recovery leaves dont_touch cells
alone, so the LVT inverters stay LVT. The revision shares 1.3's netlist, floorplan and the first two steps of
its global placement, and parts from it at the global placement that ends in the spare step
(``make spares-STAGE``, ``build/spares/``).

How a fix uses a spare
~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix clears the spare's dont_touch, frees the inputs it needs from the tie net in metal, and wires
the output to its loads. A spare flop keeps its clock and its place on its chain: the fix changes only its D and
the functional load on QN. Note that hold repair may have put a buffer between a spare flop's QN and the next
flop's SI, which a fix that loads QN must keep. Unused inputs of a used gate stay on the tie.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Final layout (R24; 1.3 from R21)
   * - Power on the workload at TT
     - at most 36.0 mW
     - 30.44 mW (1.3: 30.06 mW)
   * - Setup slack, both modes, SS
     - at least 0
     - +34.2 ps in ``func``, +4.84 ns in ``shift`` (1.3: +32.7 ps)
   * - Hold slack, both modes, FF
     - at least 0
     - +17.92 ps, both modes (1.3: +18.44 ps)
   * - Static drop, VDD and VSS
     - at most 2.5% each
     - 0.80% and 0.54% (1.3: 0.80% and 0.60%)
   * - Vt mix after leakage recovery
     - SLVT at most 28%, RVT at least 35%
     - SLVT 1.6%, LVT 4.1%, RVT 94.4%, the spares counted
   * - Spare groups, cells, area
     - about 57 groups, 1.0% to 2.0% of the cell area
     - 68 groups, 1,564 cells, 189.4 um2, 1.87%
   * - Cover
     - every functional cell within 25 um
     - 22.98 um at worst, on the west edge
   * - Utilization, final layout
     - functional part within 51.5% to 54.5%
     - 54.13% functional, 54.68% with the spares
   * - Placed standard cells
     - about 72,000
     - 70,795, of them 1,564 spares (1.3: 70,737)
   * - Deadline on the workload
     - at most 90,000 cycles
     - 57,408 cycles

The spares draw 0.14 mW, nearly all of it the clock pins of the 136 spare flops, which sit on the register tree.
Sign-off's power report by part gives the registers 6.07 mW (1.3: 5.92) and the clock tree and gates 3.18 mW
(1.3: 2.94), the memories and the rest as in 1.3. The clock tree, built over 136 more sinks and around the
groups, reaches the registers later than 1.3's: the launching registers of the memories see the clock at about
261 ps at SS against 226 ps, while the memory pins arrive at 209.7 to 235.2 ps (1.3: 219.0 to 268.7 ps). The memory pins now lead their
launching registers by 31.8 to 55.5 ps at SS (1.3: -10.8 to +16.3 ps), close to 1.0's aim, and hold repair
inserted 5,093 buffers against 1.3's 6,511. That is why the block has fewer functional cells than 1.3 (69,231
against 70,737) and stays under the plan's 72,000. Hold at the memory inputs is +25.5 ps at FF at worst
(1.3: +27.6 ps).

Release 1.5: the deadline-missed flag, a metal-only fix
-------------------------------------------------------

Release 1.5 is release 1.4 with one more status bit, ``STATUS[10]``, deadline missed (``doc/interface.rst``,
Release 1.5). Firmware reads ``STATUS`` once a slot but reads ``DEADLINE`` only now and then, and a slot whose
last SCI leaves more than 90,000 core cycles after its last PSCCH beat overruns the PSSCH buffer. The flag is
sticky, so a late slot is seen at the next ``STATUS`` read. The fix is made on 1.4's final layout in the metal
and via masks alone, from 1.4's spare cells. No cell is added, removed, moved or resized, and the base layers,
pins, pin order, outline and grid are 1.4's. Releases 1.0 to 1.4 stay as released. The fixed layout was
never released: release 1.6 (below) takes 1.5's function into a layout of its own, and the metal-only stage is
no longer part of the build.

The figures below name their run. R26 is the fix's layout stage, tried twice, R27 its recorded sign-off and
R28 the release run (``runs/r26_eco2.rst``).

The change in RTL
~~~~~~~~~~~~~~~~~

``eco/eco2/`` patches a copy of 1.4's sources, which are the released sources with the patches of ECO 1,
``grade/1ghz/`` and ``lowpower/`` applied in that order (``make eco2-src``, ``build/eco2/src/``). The order
matters, because 1.3 and 1.4 carry the 1 GHz grade's in-place SCI queue, and a copy without it would not match
the layout's queue registers (Design review, M3).

Synthesis keeps register names and nothing else, so every net that the fix reads in the layout must be a
register output or a port (Design review, M1). The set term is therefore built from registers. The sequencer
gets a register ``drain_previous`` that holds ``state == DRAIN`` from the cycle before. The state machine leaves
DRAIN only on the slot's last record, on the same edge on which ``DEADLINE`` takes the slot's figure, so in the
cycle after it ``drain_previous`` is high, ``state`` is IDLE and ``DEADLINE`` already holds the figure. The
register file sets ``deadline_missed`` in that cycle when the figure is above 90,000 and clears it on a
``STATUS`` write with bit 10 high, the set winning, as for bits 8 and 9. Both registers have the core's
synchronous reset and run on the ungated ``clk_core``, where the spare flops' clock pins are. A zero-mask arm
goes from START to IDLE and never passes DRAIN, and a core reset puts ``state`` in IDLE and clears both
registers, so neither sets the flag.

The gate netlist
~~~~~~~~~~~~~~~~

The fix's logic is written as a module of its own, ``eco/eco2/pscch_eco2_deadline_missed.sv``, whose inputs are
the QN outputs of 1.4's registers and of the two spare flops, and the one existing combinational net that is
cut, the next state of read data bit 10. Its outputs are the two flops' D and the new next state of read data
bit 10. Because ``STATUS`` reads 0 in bit 10 in 1.4, the new read data bit is 1.4's ORed with the flag, gated by
a register-port read of ``STATUS`` outside reset.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Cone
     - Gates
     - Reads
   * - ``DEADLINE`` above 90,000
     - 21
     - ``u_sequencer.deadline_cycles[19:0]``
   * - ``state`` decode, ``drain_previous`` next state and the slot close
     - 7
     - ``u_sequencer.state[2:0]``, ``drain_previous``, the synchronized core reset
   * - Register-port write strobe and ``STATUS`` decode
     - 17
     - ``u_cfg_cdc.u_request_sync.second_stage``, ``u_cfg_cdc.request_core_previous``,
       ``u_cfg_cdc.reg_word_addr[13:0]``
   * - The flag's set, clear and reset terms, and read data bit 10
     - 11
     - the above, ``u_cfg_cdc.reg_write``, ``u_cfg_cdc.reg_wdata[10]``, the flag, the cut net

The module is synthesized alone at SS with only spare masters allowed (``tools/synth_spares.tcl``,
``make eco2``). We leave out AND2x2 and OR2x2 as well, though they are spare masters. A group holds one of each
but three NAND2x1 and three NOR2x1, and a synthesis for area that may use them takes AND2 and OR2 for 39 of its
49 gates, which would spread the fix over 27 groups. Without them the module has 56 gates: 25 NAND2x1, 22
NOR2x1, 8 INVx2 and one AOI22x1, against the plan's estimate of about 52. Synthesis gives the deepest cone, from
``deadline_cycles`` to the flag's D, 569 ps to spare at 1,176 ps from an estimate of the layout.

Binding
~~~~~~~

The layout stage (``eco/eco2/layout.tcl``) finds every spare and its state by query: a spare is free while every
input, or a flop's D, sits on a tie net of the groups. It finds the registers by name and traces the cut net
from the D pin of ``u_regs.reg_rdata[10]``, with guards that stop the fix unless that pin's net has one driver,
a plain gate that is no flop, tie or spare, and no other load. A source more than 30 um from the median of the
fix's sources gets a spare BUFx4 beside it, so that the long branch loads neither the register nor its paths.
Only the synchronized core reset, 83 um away at (126.4, 57.5) um, is so far, and its branch is
``spare_g32_buf_1``.

Each gate and spare flop is first placed at the mean of what it connects to, with the sources held still. The
flops are bound first, then each gate in order from its inputs, to the nearest free spare of its master, an
inverter of either flavour standing for INVx2. A gate bound early takes its spare before its neighbours have
places, so passes follow in which every gate and flop in turn gives back its spare and takes the nearest free
one from the mean of its connections as bound. Two passes moved 14 and 2 spares and the third none (R26). The
fix uses 59 spares in 10 groups: 56 gates, the two flops (``spare_g18_sdff_1`` for ``drain_previous`` and
``spare_g18_sdff_2`` for ``deadline_missed``) and the branch buffer.

.. list-table:: Spares used, by group (R26)
   :header-rows: 1
   :widths: 20 20 60

   * - Group
     - Spares
     - Near
   * - g03, g04
     - 3, 7
     - the register-port address registers
   * - g05
     - 7
     - the request synchronizer and the read-data registers, for the ``STATUS`` decode
   * - g11, g12, g13
     - 6, 6, 9
     - ``DEADLINE`` and the read-data registers
   * - g17, g18
     - 9, 8
     - ``state`` and the two new registers
   * - g25
     - 3
     - between ``state`` and the new flops, for ``drain_previous``'s next state
   * - g32
     - 1
     - the core reset synchronizer (the branch buffer)

The binding table of every gate, its spare, place and distance to its farthest load is written by the stage
and kept in ``runs/r26_eco2_binding.txt``:

.. include:: ../runs/r26_eco2_binding.txt
   :literal:

The farthest load of any gate lies 35.4 um from it, and the median gate's 1.8 um, since most gates feed a
neighbour in their own group. Every new path has hundreds
of picoseconds to spare (Results), so no spare buffer or inverter pair was needed for timing.

Layout edits
~~~~~~~~~~~~

The stage runs on 1.4's final database, which make rebuilds, as flow variant ``eco2`` of 1.4's flow
(``make eco2``, ``build/spares/flow/results/asap7/pscch/eco2/``). In this order (Design review, M2):

#. ``global_route -start_incremental``, so that the incremental route sees every rewired net;
#. dont_touch cleared on each used spare;
#. each used input freed from its tie net;
#. the cones connected. A used spare flop keeps its clock, SI, SE and its QN's chain load, with any hold buffer
   after QN, and gets a D and functional loads on QN;
#. ``odb::dbWire_destroy`` on each net whose pins changed;
#. ``global_route -end_incremental``;
#. ``detailed_route``.

The stage then compares every cell's master, place and orientation with 1.4's and stops on any difference,
writes ``6_1_fill.odb`` with its SDC, and the flow's report and GDS steps follow. No fill removal, detailed
placement, repair, resizing or diode step runs, since none of them can be undone in metal. A setup or hold
miss on a new path would be mended with spare buffers or inverter pairs alone. The kit has no antenna rules in
sign-off.

Masks
~~~~~

M1 to M7 and V1 to V6 may change, and V7, M8, V8 and M9, which carry only the grid, stay as in 1.4 (Design
review, M4). Signal routing ends at M7, and sign-off's ``frozen`` check holds V7 to M9 to 1.4's. The fix changed
the wiring of 119 nets, all of them nets whose pins it changed, on M2 to M7 and V1 to V6
(``runs/r26_eco2_layers.txt``). M1 carries no signal wire, and its cells' pins are 1.4's, so the masks that
change are V1 to V6 and M2 to M7.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Budget
     - Plan
     - Derived
   * - Cells added, removed, moved, resized
     - none
     - 0 each, a metal-only fix
   * - Nets rerouted
     - the nets that the fix touches
     - at most 126: 57 new nets (56 gates and the branch buffer), the 45 nets that the gates read (42 register
       outputs, the cut net and the two flops' QN) and at most two tie nets in each of at most 12 groups, and no
       neighbour ripped up
   * - Worst setup and hold slack
     - no margin given away
     - at least 1.4's, +34.2 ps and +17.92 ps (R24), or the record names the path that lost
   * - Timing, IR, Vt, deadline, power, outline, pins
     - 1.4's limits
     - as for 1.4

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Fixed layout (R27; 1.4 from R24)
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0 (sign-off's ``frozen`` check, base layers unchanged)
   * - Nets rerouted
     - at most 126
     - 119, all of them nets whose pins the fix changed
   * - V7, M8, V8, M9, pins, pin order, outline
     - as in 1.4
     - unchanged
   * - Setup slack, both modes, SS
     - at least +34.2 ps
     - +34.2 ps in ``func`` on 1.4's worst path; the fix's paths +80.4 ps
   * - Hold slack, both modes, FF
     - at least +17.92 ps
     - +18.04 ps; the fix's paths +53.3 ps
   * - Power on the workload at TT
     - at most 36.0 mW
     - 30.44 mW (1.4: 30.44 mW)
   * - Static drop, VDD and VSS
     - at most 2.5% each
     - 0.80% and 0.54%, as 1.4
   * - Vt mix
     - SLVT at most 28%, RVT at least 35%
     - SLVT 1.6%, LVT 4.1%, RVT 94.4%, as 1.4
   * - Deadline on the workload
     - at most 90,000 cycles
     - 57,408 cycles, and the flag stays clear
   * - Spares used
     - about 52 gates and two flops
     - 56 gates, 2 flops and 1 branch buffer in 10 groups, 1,505 spares left free

Sign-off's ``equiv`` and ``rtl`` pass with the used spare flops matched to ``drain_previous`` and
``deadline_missed``, and the project's equivalence proof of the fixed netlist with the patched RTL gives
EQUIVALENT once the proof's netlist names the two flops as those registers (``eco/eco2/registers.txt``). The
fix's own paths are timed by ``make eco2-paths`` through the three D pins it drives: the worst setup, +80.4 ps at
SS, runs through 1.4's read multiplexer to read data bit 10, and the worst hold, +53.3 ps at FF, from
``state`` into ``drain_previous``. With the fix the groups are no longer whole near the sequencer, and the
worst functional cell lies 45.5 um from a whole free group, at (86.0, 2.3) um. A second fix there would take
part-used groups or reach further.

Release 1.6: faults at the register port, the sample stream and STATUS mended
-----------------------------------------------------------------------------

Release 1.6 is release 1.5's function with five faults mended, in a layout of its own from RTL with release
1.4's settings and spare groups, in the 1.0 outline with the 1.0 pins, pin order and grid. Its limits are 1.5's,
which are 1.4's. Releases 1.0 to 1.4 stay as released and keep the faults (``doc/interface.rst``, Release 1.6).
The figures below name their run (``runs/r29_fixes.rst``, ``runs/r35_fixes_tree.rst``).

The change in RTL
~~~~~~~~~~~~~~~~~

``fixes/`` patches a copy of 1.5's sources, which are the released sources with the patches of ECO 1,
``grade/1ghz/``, ``lowpower/`` and ``eco/eco2/`` applied in that order (``make fixes-src``, ``build/fixes/src/``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``pscch_cfg_cdc``
     - One flop samples the ``clk_cfg`` copy of the core reset (Resets). Its sample clears both acknowledge
       stages and blocks the acknowledge, a request is taken only once the acknowledge synchronizer shows low,
       and a request acknowledged in the reset's first ``clk_cfg`` cycle is performed once more after the
       reset from a fourth port state, REPLAY, which gives no acknowledge
   * - ``pscch_sequencer``
     - ACTIVE ends at the intake's close, and a new state, WRITE, waits for every armed carrier to be written
       before DRAIN. Bit 9 comes from the intake's timeout close. Each beat stamp keeps an 8-bit count of the
       stamp clock's laps and an expired bit, so a beat's age is exact up to 0xFFFFF with a 12-bit subtraction
   * - ``pscch_intake``
     - The evaluation that leaves every armed carrier done, or the timeout taken with one not done, closes the slot
       and is sent to the sequencer. With a slot queued, a beat that reaches evaluation after the close waits
       there, and stages 1 and 2 decode their beats again in the new slot's first cycle
   * - ``pscch_regs``
     - ``STATUS[4]`` is set only when no newer arm is pending

The four testbench runs that cover these units (``reset_step``, ``arm_points``, ``end_of_slot`` and
``deadline_missed``) each gained parts, started from both resets, so that the bench keeps its twelve runs. Run
on 1.5's RTL they fail, and the other eight pass (``make fixes-bench-on-1.5``).

Layout
~~~~~~

The layout runs from 1.6's own synthesis with release 1.4's settings and spare step (``flow/fixes/config.mk``).
1.6's control units hold more cells than 1.4's, so at a quarter of the mean density nine fine squares qualified
for a spare group where 1.4 had five, and the 72 groups took 2.05% of the functional cell area at placement,
above the 2.0% budget. A fine group is therefore kept only where its square holds a third of the mean, which
leaves two fine groups and 66 in all. The 25 um cover is met by the lattice.

With 1.4's settings the tree builder aimed 1.6's leaves at a slew of 37.5 ps, where it had aimed 1.4's at
33.1 ps from the same libraries. That tree came about 75 ps later than 1.4's, and hold repair padded the
difference until the final layout was 3.4 um2 of cells over the utilization window. 1.6's tree is therefore
given 1.4's aim of 33.1 ps (``-max_slew``), which brings the final layout to 54.45%.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Final layout (R36; 1.4 from R24)
   * - Setup slack, SS
     - at least 0
     - +34.0 ps in ``func`` (1.4: +34.2 ps), +4.84 ns in ``shift``
   * - Hold slack, SS and FF
     - at least 0
     - +18.59 ps at FF in both modes (1.4: +17.92 ps)
   * - Power on the workload at TT
     - at most 36.0 mW
     - 30.85 mW (1.4: 30.44 mW)
   * - Static drop, VDD and VSS
     - at most 2.5% each
     - 0.81% and 0.66%
   * - Vt mix
     - SLVT at most 28%, RVT at least 35%
     - SLVT 1.7%, LVT 5.4%, RVT 92.9%, the spares counted
   * - Spare groups, cells, area
     - 1.0% to 2.0% of the functional cell area
     - 66 groups, 1,518 cells, 183.8 um2: 1.88% at placement, 1.79% on the final layout
   * - Cover
     - every functional cell within 25 um
     - 22.92 um at worst, on the west edge
   * - Utilization, final layout
     - functional part within 51.5% to 54.5%
     - 54.45% functional, 54.98% with the spares
   * - Placed standard cells
     - about 72,000
     - 71,039, of them 1,518 spares
   * - Deadline on the workload
     - at most 90,000 cycles
     - 57,408 cycles
   * - Mutants, coverage
     - at least 26 of 30 and 14 of 20; 90% of lines and branches
     - 29 of 30 and 17 of 20; 98.3% of lines, 96.3% of branches

The final layout's functional cells exceed 1.4's by 111.4 um2, 48.2 um2 of it the mend's own logic with 79
registers. With 1.4's leaf slew the tree reaches the registers at 274.4 to 297.2 ps at CTS (1.4: 216.0 to
228.5 ps), and hold repair puts in 5,198 buffers (1.4: 5,093). What else makes 1.6's tree later than 1.4's was
not found (``runs/r35_fixes_tree.rst``).
