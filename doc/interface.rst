Kintampo-PSCCH interface specification
======================================

The block has four interfaces: the sample stream from the FFT on the west edge, the SCI records to the PSSCH
scheduler on the east edge, the register port on the south edge, and the clock, reset and scan pins on the
south edge. Everything but the register port's requester side runs on ``clk_core``. This document gives what
is seen at the ports and registers, fully enough to verify from. The computation behind it is in the
specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 60

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - south
     - Core clock, 850 MHz (1 GHz in release 1.2)
   * - ``clk_cfg``
     - in
     - 1
     - south
     - Register-port clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - south
     - Core reset, active low, asynchronous
   * - ``rst_cfg_n``
     - in
     - 1
     - south
     - Register-port reset, active low, asynchronous
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - Sample beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - Block accepts the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - Last subcarrier of a carrier symbol
   * - ``s_axis_tdata``
     - in
     - 48
     - west
     - {ant1 Q, ant1 I, ant0 Q, ant0 I}, 12-bit two's complement each, ant0 I in bits 11 to 0
   * - ``s_axis_tuser``
     - in
     - 17
     - west
     - {carrier[1:0], symbol[3:0], subcarrier[10:0]}
   * - ``sci_valid``
     - out
     - 1
     - east
     - Record valid
   * - ``sci_ready``
     - in
     - 1
     - east
     - Scheduler takes the record
   * - ``sci_data``
     - out
     - 96
     - east
     - Record (see below)
   * - ``cfg_req``
     - in
     - 1
     - south
     - Register request
   * - ``cfg_we``
     - in
     - 1
     - south
     - Write (1) or read (0)
   * - ``cfg_addr``
     - in
     - 16
     - south
     - Byte address, bits 1 to 0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - south
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - south
     - Acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - south
     - Read data, valid while ``cfg_ack`` is high after a read, 0 after a write
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, also the clock gates' test enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs

The pins count 68 on the west edge, 98 on the east edge and 120 on the south edge. The timing budgets at the
ports are 470 ps (samples, ``s_axis_tready`` included), 590 ps (records, ``sci_ready`` included) and 2.0 ns
(register port), against the mean clock arrival at the block's registers.

Sample stream
-------------

The stream follows AXI4-Stream. A beat is taken in a cycle with ``s_axis_tvalid`` and ``s_axis_tready``
high. The FFT sends one carrier symbol at a time with increasing subcarriers, and may leave gaps (one beat per
six cycles on average, bursts at one per cycle). ``s_axis_tlast`` marks the last beat of a carrier symbol, but
the block does not need it: a beat of another carrier or symbol closes the current carrier symbol as well.

A dropped beat that closes no carrier symbol and ends no carrier costs the block nothing beyond the cycle that
takes it, so such beats in place of idle cycles leave the time at which records leave unchanged. A dropped beat
that closes the current carrier symbol or ends its carrier starts the same work as a stored one (the four steps
below).

A slot closes in the cycle in which the block evaluates the beat that leaves every armed carrier done, or in
which it takes the timeout with an armed carrier not yet done. A beat is evaluated at least three cycles after it is
taken, and later while the block fills the words of missing PRBs.

``s_axis_tready`` is low in these cycles:

- while the core is in reset
- in each cycle that begins with four beats taken and not yet evaluated, as when beats keep coming while the
  block waits for the channel estimate of an earlier complete PRB, fills the words of missing or incomplete PRBs,
  ends a carrier or holds beats for the next slot
- in the cycle after each word that the block fills for a missing or incomplete PRB
- while code construction runs
- from the second cycle after the timeout of a receiving slot falls due (``TIMEOUT``) to the cycle after the
  slot's close, or in that second cycle alone if the slot has closed sooner
- when an arm is pending, from the second cycle after the close of a slot until the next slot receives

Otherwise it is high, and beats that no slot needs are taken and dropped. Up to four beats can be taken behind the
beat that closes a slot before ``s_axis_tready`` falls. With an arm pending they are kept, and the next slot
handles them as its first beats with its own configuration. Without one they are dropped like any beat that no slot
needs, and an arm written later keeps only those of them not yet evaluated. With an arm pending, a slot closed by
the timeout takes no beat after its close.

``s_axis_tready`` falls asynchronously when ``rst_core_n`` asserts, at any point of the ``clk_core`` cycle
(Resets in the integration notes).

Each evaluated beat is handled in four steps. First, a beat of another carrier or symbol than the current
carrier symbol (the last one stored) closes the current carrier symbol. Second, the beat's carrier opens or
finishes. Third, the beat is classified, and a dropped beat increments the first matching counter. Fourth,
``s_axis_tlast`` closes the beat's own symbol if it is a PSCCH symbol of an open carrier that is not closed yet,
also when the beat itself was dropped.

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Outcome
   * - 1
     - No slot receiving, the beat's carrier is done, or the beat finished its carrier
     - dropped, ``DROP_IDLE``
   * - 2
     - Carrier not in the arm mask
     - dropped, ``DROP_CARRIER``
   * - 3
     - Symbol outside f .. f + nsym - 1 of the carrier
     - dropped, ``DROP_SYMBOL``
   * - 4
     - Subcarrier at or beyond 120 x S
     - dropped, ``DROP_POOL``
   * - 5
     - Carrier still waiting for its slot boundary
     - dropped, ``DROP_IDLE``
   * - 6
     - Subcarrier not above the last stored one of the same carrier symbol, or the carrier symbol has already
       closed
     - dropped, ``DROP_ORDER``
   * - 7
     - Otherwise
     - stored

A dropped beat is counted one cycle after it is evaluated. A beat taken while the block fills the words of missing
PRBs or ends a carrier waits for that work, so up to four beats can be taken but not yet counted, and a clear or
read in between does not see them. A dropped beat that is not kept for the next slot is counted at most 2,569
``clk_core`` cycles after it is taken. The longest wait comes when beats end all four carriers, of ten subchannels
and three symbols each, right behind a complete PRB. The block then waits up to 125 cycles for that PRB's channel
estimate, and takes 1,200 steps of two cycles (the remaining 1,196 words and the four reports) and 11 loads of the
Gold sequence of four cycles. A timeout that fills all those words with no complete PRB ahead gives 2,454 cycles.
A beat kept for the next slot is counted when that slot evaluates it. A write that clears a counter in the cycle
in which a beat is counted loses that count.

Every evaluated beat of carrier c, dropped or stored, updates that carrier's last symbol number, which only a
core reset or a slot closed by the timeout clears. After an arm, a carrier opens on a beat whose symbol is at most
f + nsym - 1 if the carrier has no last symbol number, if the symbol is below the last one, or if the last one
was below f. A stored beat of a later PSCCH symbol closes the earlier symbols of its carrier. A carrier is done
when its last PSCCH symbol closes, on a beat of a later symbol or a lower symbol number, or on the timeout.
Carriers are reported in the order in which they become done, the carrier of the closed current symbol first
when one beat finishes two, and in carrier order at the timeout. A PRB counts as complete when all 12 of its
subcarriers were stored. The subchannels with any incomplete or missing PRB give records marked incomplete,
decoded with zero LLRs in place of the missing PRBs.

SCI records
-----------

``sci_valid`` and ``sci_ready`` follow the usual valid/ready rule: a record is taken in a cycle with both
high, ``sci_data`` is stable while ``sci_valid`` is high and ``sci_ready`` low, and ``sci_valid`` never falls
without a transfer except at a core reset. ``sci_valid`` is a register with a synchronous reset, so a record
taken on the first ``clk_core`` edge after ``rst_core_n`` falls is delivered, and ``sci_valid`` is low from the
second edge. Every armed carrier gives exactly S records per slot (S its
subchannels), in the order in which the carriers were received in full, subchannels ascending. Carriers closed
together by the timeout go in carrier order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - Priority
   * - 11:3
     - Frequency resource assignment
   * - 20:12
     - Time resource assignment
   * - 24:21
     - Resource reservation period
   * - 26:25
     - DMRS pattern
   * - 28:27
     - 2nd-stage SCI format
   * - 30:29
     - Beta offset indicator
   * - 31
     - Number of DMRS port
   * - 36:32
     - Modulation and coding scheme
   * - 38:37
     - Additional MCS table indicator
   * - 39
     - PSFCH overhead indication
   * - 43:40
     - Reserved
   * - 45:44
     - Carrier
   * - 49:46
     - Subchannel
   * - 54:50
     - Slot number
   * - 55
     - CRC passed
   * - 56
     - Incomplete (some PRB of the candidate was missing)
   * - 57
     - Three PSCCH symbols
   * - 59:58
     - Metric rank of the chosen path (0 is the best)
   * - 69:60
     - Path metric of the chosen path
   * - 75:70
     - Payload size A
   * - 83:76
     - Record sequence number, modulo 256, 0 for the first record after a core reset
   * - 84
     - End of slot, from release 1.1 (zero in release 1.0)
   * - 95:85
     - Zero

Bit 84 marks the record that closes a slot, so the scheduler needs neither the arm's mask nor a count of
records. It is 1 on exactly one record of each slot that gives records, the last one that the slot sends, and
0 on every other record. It follows the rules of the whole word: it is stable while ``sci_valid`` is high and
``sci_ready`` low, and it belongs to the record that it is sent with. A slot closed by the timeout flags its
last record too, since every armed carrier still gives its S records. An arm with a zero mask gives no record
and so no flag. A core reset drops the queued records, and the flag of the slot that it cut is never sent; the
next slot flags its own last record as usual. Since one slot is in flight at a time, no record of the next
slot leaves before the flagged one. Release 1.0 sends bit 84 as zero.

The payload fields of SCI format 1-A (TS 38.212, clause 8.3.1.1) are taken from the first payload bit onward
with the carrier's widths, most significant bit first, and placed right-aligned with zeros above. When no path
passes the CRC, the fields come from the best-metric path and bit 55 is low.

Register port
-------------

The port is a four-phase handshake on ``clk_cfg``. The requester raises ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` stable, waits for ``cfg_ack`` to rise, then drops ``cfg_req``, and
``cfg_ack`` falls after that. The next request may start once ``cfg_ack`` is low. The core performs each
request exactly once, except after a core reset as the table below gives. Away from resets, ``cfg_ack`` rises on
the seventh ``clk_cfg`` edge after the edge that raised ``cfg_req``, so the requester sees it on the eighth.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_core_n`` asserted while a request is outstanding, the acknowledge crossing into ``clk_cfg``
       included
     - ``cfg_ack`` stays low, the request stays pending, and the core performs it once after its reset ends,
       also when the core had already performed it before the reset
   * - ``rst_core_n`` asserted less than one ``clk_cfg`` cycle before the edge on which ``cfg_ack`` would rise
     - ``cfg_ack`` can still rise, at most one ``clk_cfg`` cycle after the assertion. The port then performs
       the request once more after the core's reset ends, with no second acknowledge, so a write takes effect.
       A read so acknowledged returns the value from before the reset. An assertion within the setup time of
       that edge may count as coming after it
   * - ``rst_core_n`` asserted after ``cfg_ack`` rose
     - the request was performed, and the reset then returns the registers to their reset values
   * - ``rst_cfg_n`` asserted during a handshake
     - ``cfg_ack`` goes low. The request is performed once if the port had passed it to the core (on the
       second ``clk_cfg`` edge after ``cfg_req`` rose) before the reset, and not at all otherwise. A repeat
       after a core reset that has not been made yet is dropped. After the release the port takes a new request
       only once it sees the core's acknowledge low
   * - Request in the first ``clk_cfg`` cycle after either reset ends
     - taken normally, and acknowledged only after the core has performed it once its reset has ended, so never
       before the eighth ``clk_cfg`` edge

Registers
---------

All registers are 32 bits in the ``clk_core`` domain. Unlisted addresses read 0 and ignore writes, and every
access is acknowledged. Reserved bits read 0. Configuration registers are programming registers: an arm
copies them, and a slot always uses the copy of its own arm.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - ``ID``
     - RO
     - 0x50534343
   * - 0x0004
     - ``ARM``
     - WO, reads 0
     - [4:0] slot number, [11:8] carrier mask; a write arms a slot
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - [0] receiving (from the first cycle after construction until two cycles after the slot's close),
       [1] decoding (set while a candidate of a carrier already written has no record taken yet), [2] arm
       pending, [3] constructing, [4] arm done (set when the construction of the last accepted arm has finished,
       so clear while a newer accepted arm waits or constructs), [8] arm overrun (W1C), [9] timeout (W1C, set
       when the timeout closed a slot), [10] deadline missed (W1C, from release 1.5, 0 in 1.0 to 1.4),
       [14:12] output queue level
   * - 0x000C
     - ``TIMEOUT``
     - RW
     - [23:0] slot timeout in ``clk_core`` cycles, counted from the slot's first receiving cycle, the first
       cycle after construction. ``s_axis_tready`` rises in that cycle, or up to two cycles later while beats
       kept from the previous slot fill the input. A beat taken up to TIMEOUT + 1 cycles later is still the
       slot's. Not copied by an arm: the receiving slot compares its count with the current value,
       so a value at or below the count closes it at once (200000)
   * - 0x0010
     - ``LLR_GAIN``
     - RW
     - [7:0] LLR scaling G (64)
   * - 0x0014
     - ``DEADLINE``
     - RO
     - [19:0] last completed slot: cycles from its last stored PSCCH beat to the acceptance of its last record,
       that is the difference of the cycle numbers of the edge that took the beat at the port and the edge that
       accepted the record, saturating; 0 for a slot that stored no PSCCH beat (0)
   * - 0x0018
     - ``RECORDS``
     - RO, a write clears
     - [15:0] records sent, [31:16] records with the CRC failed, both saturating (0)
   * - 0x0020
     - ``DROP_IDLE``
     - RO, a write clears
     - [15:0] saturating (0)
   * - 0x0024
     - ``DROP_CARRIER``
     - RO, a write clears
     - [15:0] saturating (0)
   * - 0x0028
     - ``DROP_SYMBOL``
     - RO, a write clears
     - [15:0] saturating (0)
   * - 0x002C
     - ``DROP_POOL``
     - RO, a write clears
     - [15:0] saturating (0)
   * - 0x0030
     - ``DROP_ORDER``
     - RO, a write clears
     - [15:0] saturating (0)
   * - 0x0100 + 0x10 c
     - ``CARRIER_CFG`` (c = 0 .. 3)
     - RW
     - [3:0] subchannels S (10; 0 acts as 1, above 10 as 10), [4] three PSCCH symbols (1), [11:8] first PSCCH
       symbol f (1); fields read back as written
   * - 0x0104 + 0x10 c
     - ``CARRIER_DMRS_ID``
     - RW
     - [15:0] DMRS scrambling identity N_ID (0)
   * - 0x0108 + 0x10 c
     - ``CARRIER_SCI``
     - RW
     - [3:0] frequency resource bits 0..9 (9), [4] time resource bits 9 when set, else 5 (1), [7:5] reservation
       period bits 0..4 (4), [9:8] DMRS pattern bits 0..2 (2), [11:10] additional MCS table bits 0..2 (2),
       [12] PSFCH bit (1), [15:13] reserved bits 2..4 (4); larger values act as the maximum, reserved below 2
       acts as 2; fields read back as written
   * - 0x010C + 0x10 c
     - ``CARRIER_INFO``
     - RO
     - working set of the current slot: [5:0] A, [24:16] threshold T; 0 after a core reset until the first arm.
       A carrier outside the working mask shows its copied A and T 0. T reads 0 from the start of an arm's
       construction until it has finished

The payload size is A = 3 + frequency + time + reservation + DMRS pattern + 2 + 2 + 1 + 5 + MCS table +
PSFCH + reserved bits, so the reset values give A = 44.

Arming
------

An ``ARM`` write copies the slot number, the carrier mask, every carrier's configuration and ``LLR_GAIN``
into the pending set and sets ``STATUS`` bit 2. When no slot is in flight, the pending set becomes the working
set, construction runs (bit 3) and the slot starts receiving (bit 0). A slot is in flight from the start of
construction until its last record has been taken. An arm with a zero mask is pending behind a slot in flight
like any other arm. When taken it becomes the working set, sets ``STATUS`` bit 4 at once and gives no records.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``ARM`` while a slot is in flight
     - pending; the slot in flight keeps its configuration; beats are still taken while it receives, and are held
       off from its close until the new slot receives
   * - ``ARM`` while an arm is pending
     - ignored; ``STATUS`` bit 8 is set
   * - Configuration write after an ``ARM``
     - affects only later arms
   * - Counter write and increment in the same cycle
     - the write wins, the counter reads 0 afterwards
   * - ``STATUS`` W1C and a new event in the same cycle
     - the event wins, the bit stays set
   * - Register read and a counter increment in the same cycle
     - order free: the read returns the value before or after the increment
   * - Scheduler stall (``sci_ready`` low)
     - the queue fills, then the extractor and the decoder wait; no record is lost or reordered; beats keep
       flowing until the LLR buffer's slot is closed

The 1 GHz grade
---------------

Release 1.2 is a speed grade with the function of release 1.1 and ``clk_core`` at 1 GHz. Its ports, pins and
pin order are those listed above, and its budgets count in time, so the budgets of the records, samples and
register port are those of 1.0. The valid/ready rule, the end-of-slot rules of bit 84, the record layout and
the registers are unchanged, and bits 95:85 of ``sci_data`` stay zero.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.0 and 1.1
     - Release 1.2
   * - ``clk_core``
     - 850 MHz (1,176 ps)
     - 1 GHz (1,000 ps)
   * - ``clk_cfg``
     - 200 MHz
     - 200 MHz
   * - Budget of the samples, ``s_axis_tready`` included
     - 470 ps
     - 470 ps
   * - Budget of the records, ``sci_ready`` included
     - 590 ps
     - 590 ps
   * - Budget of the register port
     - 2.0 ns
     - 2.0 ns
   * - Budget of ``scan_in``, ``scan_out`` and the reset inputs (40% of the period)
     - 470 ps
     - 400 ps
   * - Maximum delay of a crossing, or from a reset pin to its synchronizers
     - 1,176 ps
     - 1,000 ps

The grade's output queue keeps its four entries in place. Each entry is written through its own clock gate,
which only a push to that entry opens, and the port shows the entry under a read pointer. ``sci_ready``
loads only the read pointer, the queue level and ``sci_valid``, each through one 2:1 select between values
computed from registers and the push, so it reaches no clock gate. The queue is full when its level reaches
four (level bit 2), and ``STATUS`` bits 14:12 show the same level as before. The pulses that count a record
into ``RECORDS`` come one cycle after the transfer, as in 1.1, from the read pointer differing from its value
of the cycle before. A push never writes the entry under the read pointer while ``sci_valid`` is high, so
``sci_data`` stays stable under a stall.

What ``sci_data`` shows while ``sci_valid`` is low does change. The rules above promise nothing for that
case. In 1.0 and 1.1 the port shows entry 0 of a shifting queue, and the shift fills the emptied entries with
zeros, so ``sci_data`` reads zero whenever ``sci_valid`` is low. In the grade the port shows the entry under
the read pointer, which in an empty queue is the entry that the next push will write. It still holds the
fourth most recent record taken, bit 84 included, or zero while fewer than four records have been taken since
a core reset. For example, once records A to E have been taken after a core reset, the port shows B until the
next push. A scheduler that follows the valid/ready rule sees no difference, and no rule changes. A monitor or
assertion that expects zero on ``sci_data`` while ``sci_valid`` is low holds only for 1.0 and 1.1.

Release 1.3, power recovered at 850 MHz
---------------------------------------

Release 1.3 has the function of release 1.1 at 850 MHz, with the ports, pins, pin order, budgets, registers
and record layout listed above, and power on the workload at TT of at most 36.0 mW. Nothing changes at the
ports. The changes lie inside: each memory clock pin has a gate opened only by that pin's access, and each
memory's read-data register is clocked only in the cycle after a read. The memories' read data reach every
reader in the same cycle as before, and every reader samples them only under its own valid.

Release 1.3 is built from the sources of 1.2, so its output queue is 1.2's (The 1 GHz grade, above): while
``sci_valid`` is low, ``sci_data`` shows the entry under the read pointer rather than zero, as in 1.2, and bits
95:85 come from one constant. A scheduler that follows the valid/ready rule sees no difference from 1.0 and
1.1.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.0 and 1.1
     - Release 1.3
   * - ``clk_core``
     - 850 MHz (1,176 ps)
     - 850 MHz (1,176 ps)
   * - Budgets of the samples, records and register port
     - 470 ps, 590 ps, 2.0 ns
     - 470 ps, 590 ps, 2.0 ns
   * - ``sci_data`` while ``sci_valid`` is low
     - zero
     - an old record, as in 1.2
   * - Power on the workload at TT
     - 49.3 mW
     - at most 36.0 mW

Release 1.5, the deadline-missed flag
-------------------------------------

Release 1.5 is release 1.4 with one bit added, ``STATUS`` bit 10, made in metal from 1.4's spare cells. The
ports, pins, budgets, records and all other registers are those of 1.4. In releases 1.0 to 1.4 bit 10 is
reserved and reads 0.

The flag tells software that a slot's last record left too late for the PSSCH buffer. It is set when
``DEADLINE`` takes a slot's figure and that figure is above 90,000 ``clk_core`` cycles, the bound of the
specification. The saturated figure 0xFFFFF counts as above. The flag stays set until software writes
``STATUS`` with bit 10 high or a core reset clears it, so a late slot is not lost behind the next slot's
figure.

``DEADLINE`` takes a slot's figure on the edge that accepts the slot's last record, and the flag is set on the
next edge. For one cycle a read can see the new figure with the flag still clear, so software that polls
``DEADLINE`` should read ``STATUS`` after it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Bit 10
   * - Slot whose figure is 90,000 cycles or less
     - unchanged
   * - Slot whose figure is above 90,000 cycles, the saturated 0xFFFFF included
     - set, one cycle after ``DEADLINE`` takes the figure
   * - Slot closed by the timeout whose figure is above 90,000 cycles
     - set as for any other slot, and bit 9 is set too
   * - Arm with a zero mask
     - unchanged, since the arm gives no record and ``DEADLINE`` keeps the last slot's figure
   * - ``STATUS`` write with bit 10 high
     - cleared
   * - ``STATUS`` write with bit 10 low
     - unchanged
   * - Set in the same cycle as a ``STATUS`` write with bit 10 high
     - set, as for bits 8 and 9
   * - Core reset (``rst_core_n``)
     - cleared, and a slot that the reset cuts never closes, so it never sets the flag
   * - ``clk_cfg`` reset alone (``rst_cfg_n``)
     - unchanged

Release 1.6, faults mended
--------------------------

Release 1.6 has the function of release 1.5 with five faults mended, and the rules above are 1.6's. Its ports,
pins, pin order, budgets, record layout and registers are those of 1.5. Releases 1.0 to 1.5 keep the faults
below and differ from the rules above as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule above
     - Releases 1.0 to 1.5
   * - A request that meets a core reset is acknowledged only after the core has performed it, or performed
       again after the reset (Register port)
     - with ``rst_core_n`` asserted in the last two ``clk_cfg`` cycles before ``cfg_ack`` would rise,
       ``cfg_ack`` rises during the reset and the request is lost
   * - The first request after both resets waits for the core's acknowledge (Register port)
     - with ``rst_cfg_n`` released a few ns before ``rst_core_n``, the first request can be acknowledged after
       4 or 5 ``clk_cfg`` cycles, a read returning 0 and a write not yet performed
   * - ``DEADLINE`` counts the cycles exactly
     - when the beat stamps' 12-bit clock wraps between a beat's arrival and its storing, the figure is wrong,
       usually 0xFFFFF, and in 1.5 ``STATUS`` bit 10 is set
   * - ``STATUS`` bit 4 is clear while a newer accepted arm waits
     - bit 4 is set at the end of every construction, also with a newer arm pending
   * - The close of a slot is one moment (Sample stream)
     - the slot stays receiving (bit 0, timeout running, no hold-off) until its last words are written, beats
       taken in between are dropped although an arm is pending, and a timeout in between sets bit 9 while the
       last symbol numbers are kept
