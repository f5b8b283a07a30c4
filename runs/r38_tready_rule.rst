R38: the cycles with s_axis_tready low in release 1.6
=====================================================

The interface's Sample stream section listed the cycles with ``s_axis_tready`` low as the core in reset, "the
PRB buffers" full, the cycle after each filled word, construction and a pending arm after the close. The PRB
buffers were defined nowhere, and two streams at one beat a cycle show more than the list.

- Carrier 0 alone, a symbol 1 beat with ``s_axis_tlast`` right after the opening beat, then symbol 2 at one beat
  a cycle. Four beats are taken behind the closing beat, then ``s_axis_tready`` stays low for 205 cycles in one
  stretch (cycles 6 to 210 of the slot), the whole fill, where the list gave every other cycle.
- Carriers 0 to 2 with one stored beat each, ``TIMEOUT`` 1,200, then beats of carrier 3 at one a cycle.
  ``s_axis_tready`` is low in cycles 1,202 to 1,207 of the slot, before and at the first filled word, and after
  four more beats for 1,224 cycles (1,212 to 2,435) while symbols 2 and 3 of the three carriers are filled.

Cause
-----

The intake registers its ready from four terms (``pscch_intake.sv``): the input queue about to hold two beats,
which with both decode stages full means four beats taken and not yet evaluated, a timeout signalled or waiting
to be taken, the cycle in which it is taken, and a filled word. The sequencer's hold-off adds construction and a
pending arm after the close. The queue fills behind any evaluation that waits, so the list's single cycle after
a filled word holds only while fewer than four beats are in flight. The timeout is signalled in the cycle after
it falls due and is taken once every beat taken before has been evaluated and its work done. Until then
``s_axis_tready`` stays low. A slot that closes in the cycle before the timeout falls due, in that cycle or in
the next still sees the signal, and ``s_axis_tready`` is low for that one cycle.

The list now gives each term as the interface sees it (four beats taken and not yet evaluated, the cycle
after a word filled for a missing or incomplete PRB, construction, the timeout from the second cycle after it
falls due to the cycle after the close, and the pending arm). The RTL is unchanged.

Check
-----

``make tready-rule`` runs ``tests/tready_rule/tready_rule_tb.sv`` on 1.6's RTL. In every cycle out of reset it
computes the listed conditions from the ports and from four events read inside the block (a beat evaluated,
a word filled, the close and the timeout falling due), with construction and the pending arm as ``STATUS`` bits 3
and 2 show them, and fails on any cycle where ``s_axis_tready`` disagrees. The random cases arm at random, so
arms often wait behind a slot in flight, and the sequential cases arm only with the block idle. Both draw
``TIMEOUT``, the stream's pace and gaps, and the SCI backpressure at random.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Case
     - Cycles checked
     - Low
     - Timeouts due
     - Mismatches
   * - random, seeds 1 to 4
     - 1,231,622
     - 954,015
     - 8
     - 0
   * - sequential, seeds 1 to 4
     - 6,913,740
     - 299,261
     - 37
     - 0
   * - corner: the close from six cycles before to six after the timeout falls due
     - 281,661
     - 11,819
     - 8 (3 within a cycle of the close)
     - 0
   * - early_close and timeout_fill: the two streams above
     - 13,868
     - 4,229
     - 1
     - 0

Each condition left out in turn, and the timeout's stretch cut to the six cycles after the slot's last cycle, fails: 27,129
mismatches without the four beats, 926 without the filled word, 23,636 without construction, 5 without the
timeout (timeout_fill), 162,494 without the pending arm (random) and 333 with six cycles. The whole target takes
21 s on four threads and runs in ``make ci``, which passed on a clean clone of 548bd6f with an empty ``HOME``
in 1,191 s, alone on 15 cores.

Not checked here: cycles in reset are left out (the top-level testbench fails on ``s_axis_tready`` high during a
core reset), and releases 1.0 to 1.5, whose close is not one moment (the interface's table of mended faults), were
not run against the list. Only the corner case has a timeout falling due within a cycle of the close.
