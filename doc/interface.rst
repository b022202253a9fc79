Gregale-PEC interface
=====================

Gregale-PEC receives photon events from a 128 x 64 SPAD array on a
forwarded-clock input bus, classifies each event as signal, afterpulse or
crosstalk, and returns tagged events and register readback on a
forwarded-clock output bus. Configuration travels in-band on the input bus.
This page gives everything that is seen at the pins and in the registers,
and the outcome wherever two requests meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Timed by
     - Function
   * - ``ev_clk``
     - in
     - 1
     -
     - event clock, 100 MHz, forwarded by the sensor
   * - ``ev_valid``
     - in
     - 1
     - ``ev_clk`` rising
     - word strobe
   * - ``ev_data``
     - in
     - 30
     - ``ev_clk`` rising
     - event or configuration word; bits 7:0 are scan inputs in test mode
   * - ``out_clk``
     - out
     - 1
     -
     - ``ev_clk`` forwarded with the output bus
   * - ``out_valid``
     - out
     - 1
     - ``out_clk`` rising
     - word strobe
   * - ``out_data``
     - out
     - 32
     - ``out_clk`` rising
     - output word; zero while ``out_valid`` is low; bits 7:0 are scan outputs in test mode
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115 MHz; scan clock in test mode
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - chip reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects scan; every scanned flop is then clocked by ``clk_core``
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - scan shift enable, used only in test mode
   * - ``jtag_tck``
     - in
     - 1
     -
     - test clock, 25 MHz at most
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1 each
     - ``jtag_tck`` rising
     - TAP inputs
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck`` rising
     - TAP output (see TAP below for the launch edge)
   * - ``jtag_trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset, active low

Input words
-----------

The sensor presents one word on each rising edge of ``ev_clk`` at which
``ev_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Event word (bit 29 = 0)
     - Configuration word (bit 29 = 1)
   * - 29
     - 0
     - 1
   * - 28
     - row, bit 6
     - read flag: 1 = read, 0 = write
   * - 27:22
     - row, bits 5:0
     - register address, bits 11:6
   * - 21:16
     - column
     - register address, bits 5:0
   * - 15:0
     - timestamp
     - write data (ignored by a read)

So an event word carries row in 28:22 and column in 21:16, and a
configuration word carries its register address in 27:16. The timestamp
counts ``ev_clk`` cycles and wraps at 2^16, so it stands still while
``ev_clk`` is stopped. An event's timestamp is never ahead of the sensor's
count at the edge that carries it, and at most 1,024 ticks behind it
(exactly 1,024 is allowed). Beyond that limit an event can see a stale
neighbour entry as fresh.

True time, which decides whether an entry is stale, is the time base's
count: the latest event's timestamp plus the ``ev_clk`` cycles since that
event's word, unwrapped across 2^16. An event's true time is the value
nearest to the time base that matches its 16-bit timestamp.

Output words
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Event result
     - Readback
   * - 31:30
     - class: 0 signal, 1 afterpulse, 2 crosstalk
     - 3
   * - 29:0
     - the input word unchanged
     - 29:28 zero, 27:16 register address, 15:0 register data

Every input word gives at most one output word, and output words leave in
the order of their input words. A configuration write gives none, a read
gives one readback word, and an event gives one word if its class is
tagged (``TAG_ENABLE``) and none if it is dropped. Words discarded during
map clear or MBIST, or lost at a full input FIFO, give none.

Operation
---------

The input bus is captured on ``ev_clk`` and written into a 16-entry
asynchronous FIFO. The core pops one word in each ``clk_core`` cycle while
the FIFO is not empty, and each popped word takes one slot of a ten-stage
pipeline (F0 to F9). An event reads the last-timestamp entries of its pixel
and eight neighbours, computes the nine time differences, bins them,
looks up the log-likelihood terms, sums them, thresholds the sums and then
tags or drops the event and updates the counters and histogram. The result
goes into a 32-entry output FIFO that is read on ``ev_clk``.

All effects of a word happen in stream order. A configuration write
travels in its slot and is applied in the stage that reads that register,
and a read samples its register in that same stage (see the register map).
So every event ahead of a write sees the old value and every event behind
it sees the new value, and a read returns the value left by every word
ahead of it and by none behind it, whatever the idle slots in between.
The reference model in ``model/`` is therefore sequential: it applies
each word in turn.

Map entries and time differences
--------------------------------

Each pixel has an entry {valid, epoch, time} of 16 bits, where epoch and
time are timestamp bits 14:0 of the last event at that pixel. The map
is cleared to all invalid after reset and after MBIST. An event writes
{1, timestamp[14:0]} into its own pixel's entry, after it has read it.
It writes even when its timestamp is older than the entry's, so an
out-of-order event leaves its own, older time behind.

For each of the nine window positions the difference is
``d = (timestamp[14:0] - entry[14:0]) mod 2^15``. A position is empty when
it lies outside the array, its entry is invalid, or ``d >= 2^14``. Empty
positions contribute nothing. The own position is the entry as it was
before this event's write, so it holds the previous event at the same
pixel.

The array never sees an entry older than 2^15 ticks, because the scrub
clears entries aged 18,432 to 31,711 ticks against the core's copy of the
time base, and clears nothing after a reset until an event has loaded the
time base. Seen from the pins, an entry is therefore empty whenever its
true age is 2^14 ticks or more, or negative, and only then is the modular
difference used. This holds for any stream within the clock limits of the
integration notes (Clocks), late events, resets and ``ev_clk`` stops
included: no entry lives past 31,619 ticks of true age (29,837 at the
nominal rates). The specification derives the bound and the clock ratio,
under Scrub. The scrub is invisible at the pins.

Window positions are numbered 0 to 8 as below, with the event at (r, c);
``up`` is row r-1.

.. list-table::
   :header-rows: 1

   * - Position
     - Pixel
     - Kind
   * - 0
     - (r, c)
     - own
   * - 1
     - (r-1, c)
     - orthogonal, up
   * - 2
     - (r, c-1)
     - orthogonal, left
   * - 3
     - (r, c+1)
     - orthogonal, right
   * - 4
     - (r+1, c)
     - orthogonal, down
   * - 5
     - (r-1, c-1)
     - diagonal
   * - 6
     - (r-1, c+1)
     - diagonal
   * - 7
     - (r+1, c-1)
     - diagonal
   * - 8
     - (r+1, c+1)
     - diagonal

Scoring
-------

Let ``B`` be ``KERNEL_BINS`` (17 in this build). A difference is binned
against ``B - 1`` edges: ``bin(d)`` is the number of edges ``e[i]`` with
``d >= e[i]``, so it lies in 0 to ``B - 1`` and ascending edges give the
usual bins. The own position uses ``OWN_EDGE``, every neighbour uses
``NBR_EDGE``.

The own position's term is ``AP_KERNEL[bin]``, each orthogonal neighbour's
is ``ORTHO_KERNEL[bin]`` and each diagonal neighbour's is
``DIAG_KERNEL[bin]``. Terms are 8-bit two's-complement. Then, as 12-bit
signed sums:

* ``ap`` is the own term (0 if the own position is empty);
* ``xt`` is the sum of the eight neighbour terms;
* ``total = ap + xt``.

The class is afterpulse when ``total >= TOTAL_THRESHOLD``,
``ap >= AP_THRESHOLD`` and ``ap >= xt``; otherwise crosstalk when
``total >= TOTAL_THRESHOLD`` and ``xt >= XT_THRESHOLD``; otherwise signal.
Thresholds are 12-bit two's-complement.

Histogram
---------

The histogram has ``B`` bins of 16 bits that stop at 0xFFFF. Each event
(tagged or dropped) adds one to the bin chosen by ``HIST_SOURCE``:

.. list-table::
   :header-rows: 1

   * - ``HIST_SOURCE``
     - Bin incremented
   * - 0
     - own position's bin, if the own position is not empty
   * - 1
     - bin of the nearest non-empty orthogonal neighbour
   * - 2
     - bin of the nearest non-empty diagonal neighbour
   * - 3
     - none

The nearest neighbour is the one with the smallest ``d``; of equal ones,
the lowest position number. With no non-empty position, nothing is added.

Register map
------------

Addresses are 12 bits and data 16 bits. A read of an unused address
returns 0, and a write to it or to a read-only register has no effect.
Registers narrower than 16 bits read back zero-extended, signed ones
included, and a write keeps the low bits of its data. Table addresses past
the end of a table (``OWN_EDGE[B - 1]``, ``AP_KERNEL[B]`` and so on) are
unused. The stage is where a write is applied and a read samples.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Stage
     - Function
   * - 0x000
     - ``ID``
     - 15:0
     - RO
     - 0x0A51
     - F9
     - chip identifier
   * - 0x001
     - ``TAG_ENABLE``
     - 2:0
     - RW
     - 0x7
     - F9
     - bit n = 1 tags class n, 0 drops it
   * - 0x002
     - ``HIST_SOURCE``
     - 1:0
     - RW
     - 0
     - F9
     - histogram source (see Histogram)
   * - 0x003
     - ``CLEAR``
     - 1:0
     - WO
     - 0
     - F9
     - bit 0 clears the class and discard counters, bit 1 the histogram; reads 0
   * - 0x004
     - ``TOTAL_THRESHOLD``
     - 11:0
     - RW
     - 0x010
     - F8
     - signed
   * - 0x005
     - ``AP_THRESHOLD``
     - 11:0
     - RW
     - 0x010
     - F8
     - signed
   * - 0x006
     - ``XT_THRESHOLD``
     - 11:0
     - RW
     - 0x010
     - F8
     - signed
   * - 0x010, 0x011
     - ``SIGNAL_COUNT``
     - 31:0
     - RO
     - 0
     - F9
     - low, high half
   * - 0x012, 0x013
     - ``AFTERPULSE_COUNT``
     - 31:0
     - RO
     - 0
     - F9
     - low, high half
   * - 0x014, 0x015
     - ``CROSSTALK_COUNT``
     - 31:0
     - RO
     - 0
     - F9
     - low, high half
   * - 0x016, 0x017
     - ``DISCARD_COUNT``
     - 31:0
     - RO
     - 0
     - F9
     - words discarded in map clear or MBIST
   * - 0x018, 0x019
     - ``CYCLE_COUNT``
     - 31:0
     - RO
     - 0
     - F9
     - core cycles since reset
   * - 0x01A
     - ``OVERFLOW_COUNT``
     - 15:0
     - RO
     - 0
     - F9
     - words lost at a full input FIFO, stops at 0xFFFF (release 1.0 wraps)
   * - 0x100 + i
     - ``OWN_EDGE[i]``
     - 13:0
     - RW
     - 64 (i + 1)
     - F5
     - i = 0 to B - 2
   * - 0x180 + i
     - ``NBR_EDGE[i]``
     - 13:0
     - RW
     - 32 (i + 1)
     - F5
     - i = 0 to B - 2
   * - 0x200 + j
     - ``AP_KERNEL[j]``
     - 7:0
     - RW
     - 0
     - F6
     - j = 0 to B - 1, signed
   * - 0x280 + j
     - ``ORTHO_KERNEL[j]``
     - 7:0
     - RW
     - 0
     - F6
     - signed
   * - 0x300 + j
     - ``DIAG_KERNEL[j]``
     - 7:0
     - RW
     - 0
     - F6
     - signed
   * - 0x400 + j
     - ``HIST[j]``
     - 15:0
     - RO
     - 0
     - F9
     - j = 0 to B - 1

A 32-bit counter is read in two halves. Reading the low half returns bits
15:0 and copies bits 31:16, as they stand at that same sample, into one
holding register shared by all counters. Reading any high-half address
returns the holding register, not the live count. So a low read followed
by a high read returns one consistent 32-bit value, even across a carry.
A high read with no low read before it returns whatever the holding
register last received (0 after reset).

Class counters count every event by class, tagged or dropped, at F9.
All 32-bit counters wrap at 2^32. ``CLEAR`` leaves ``CYCLE_COUNT``,
``OVERFLOW_COUNT`` and the holding register as they are. A low-half read
of ``CYCLE_COUNT`` or ``DISCARD_COUNT`` loads the holding register like
any other counter; a read of ``OVERFLOW_COUNT`` does not touch it.
``CYCLE_COUNT`` counts every ``clk_core`` cycle from reset release and is
the only register whose value depends on timing. ``OVERFLOW_COUNT`` is
counted on ``ev_clk`` and crosses into the core as a Gray code, so a read
shows the losses up to a few cycles before it; it is exact once the
input has been quiet for 8 core cycles.

``OVERFLOW_COUNT`` stops at 0xFFFF, as the histogram bins do, and only a
reset clears it, so firmware that reads it seldom can tell a long loss
from none. Release 1.0 wraps to 0 after 0xFFFF; the IDCODE's version field
tells release 1.0 from later ones (integration notes, JTAG access).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A map word read and written at one edge
     - Never seen at the pins: F3 forwards the write of the slot just
       ahead, and earlier writes are already in the array.
   * - Two events at one pixel or at neighbours, back to back or two or
       three slots apart
     - The later event sees the earlier one's entry.
   * - Scrub against an event's write-back
     - The scrub never clears an entry written at or after its read, and
       drops its visit when its read meets a write of the same word; that
       address is visited again before any other.
   * - Configuration write next to events
     - Events ahead see the old value, events behind the new one.
   * - Write then read of one register
     - The read returns the written value.
   * - Read then write of one register
     - The read returns the old value.
   * - Readback against counter or histogram increments
     - A read returns the count of every event ahead of it and of none
       behind it.
   * - Counter halves across a carry
     - Low then high returns one consistent value (holding register).
   * - MBIST request raised while a test whose request fell still runs
     - That test ends without ``done``, and the new request gets a test of
       its own (see MBIST).
   * - ``CLEAR`` next to events
     - Events ahead of it are counted before the clear, events behind it
       after it.
   * - Histogram bin at 0xFFFF
     - Stays at 0xFFFF.
   * - Input FIFO full
     - The word at the pins is lost and ``OVERFLOW_COUNT`` counts it, up to
       0xFFFF. Within the clock limits of the integration notes the FIFO
       never fills.
   * - Output FIFO full
     - Cannot happen: 16 input entries plus 10 pipeline slots fit in its
       32 entries, and it drains at one word per ``ev_clk`` cycle.

Resets
------

``rst_n`` resets everything except the TAP, and ``jtag_trst_n`` resets
the TAP alone. Both assert asynchronously. ``rst_n`` releases through a
two-flop synchroniser in each of the ``clk_core`` and ``ev_clk`` domains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 cycles of ``clk_core`` and 4 of ``ev_clk``, both running
     - Input capture, both FIFOs, time base, pipeline, registers,
       counters and histogram return to their reset values; an MBIST run
       or request in progress is aborted (see MBIST); the map is cleared
       after release.
   * - ``jtag_trst_n``
     - 2 cycles of ``jtag_tck``, or 80 ns with ``jtag_tck`` stopped
     - The TAP returns to Test-Logic-Reset with IDCODE selected and drops
       its MBIST request. The core is untouched, or finishes an MBIST run
       that it had already accepted.

While the ``ev_clk`` side is in reset, words at the pins are ignored and
not counted. Each side leaves reset at the second or third edge of its
own clock after ``rst_n`` rises, and the input capture ignores the words
at those edges. The map clear then takes 513 ``clk_core`` cycles: every
word popped in them is discarded, and the first word popped after them is
processed. Discarded words are counted in ``DISCARD_COUNT``;
configuration words are discarded too. At the output, ``out_valid`` is
low throughout reset and the output FIFO is empty after it.

Stopping the event clock
------------------------

A word needs about 17 ``ev_clk`` cycles from the pins to the output pins.
After the edge that captures the last word, ``ev_clk`` must give at least
32 more rising edges, with ``clk_core`` running, before it stops; the
host samples the last result at the 32nd of them at the latest.
Otherwise the last results stay in the output FIFO until ``ev_clk``
starts again. A stop costs nothing else: the map keeps every entry.

MBIST
-----

The TAP starts MBIST and reads its result. On the synchronised request
the core keeps popping the input FIFO but discards every word (counted in
``DISCARD_COUNT``), lets every slot already in flight pass the map, holds
both ports of every macro idle for one cycle on each side of each change
of the BIST enables, and runs a March C- test on all eight macros: first
writing through port B and reading through port A, then the reverse. Each
pass runs the elements up-w0, up-(r0, w1), up-(r1, w0), down-(r0, w1),
down-(r1, w0), up-r0 with all-zero and all-one words, 5,120 cycles, so
the test takes 10,240 cycles (89 us at 115 MHz), plus the map clear.
It then clears the map, still discarding, and resumes normal popping. The
result is one fail bit per macro. The first word discarded is the one
popped at the fourth or fifth ``clk_core`` edge after the Update-DR edge
that raises the request; the core discards 10,761 pops in a row and
raises ``done`` at the next edge.

The request crosses as a four-phase handshake: the TAP raises ``request``,
the core answers ``done`` with the result when the test and the map clear
are over, the TAP lowers ``request`` and the core lowers ``done``. A
request that the core has seen always runs to completion.

``rst_n`` alone aborts MBIST. If the TAP's request is high when the core
leaves reset, the core answers ``done`` with the aborted flag at the fifth
or sixth ``clk_core`` edge after ``rst_n`` rises, and runs no test;
``MBIST_STATUS`` shows it from the third or fourth ``jtag_tck`` edge after
that (see TAP). Only a request raised after that answer has been taken
starts a test. A request that the core sees during the map clear after a
reset stops that clear and starts its test at once; the clear after the
test covers the whole map. ``jtag_trst_n`` alone drops the request: a test
that the core has not yet seen never starts, and one that it has seen runs
the March test and the map clear and ends without raising ``done``. The
same holds for any test whose request the core sees low before the end. A
request raised again meanwhile is a new request, so the core gives it a
test of its own after the first one ends, and its ``done`` comes at least a
full test and map clear (more than 10,761 core cycles) after its Update-DR.

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. There is no boundary scan.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE`` (selected in Test-Logic-Reset)
     - 32 bits, by release (integration notes, JTAG access)
   * - 1000
     - ``MBIST_CTRL``
     - 1 bit: Update-DR with 1 raises the request, with 0 lowers it
   * - 1001
     - ``MBIST_STATUS``
     - 12 bits, captured in Capture-DR, bit 0 first: request, done,
       pass, aborted, then fail bits of macros 0 to 7
   * - 1111 and all others
     - ``BYPASS``
     - 1 bit, captures 0

``pass`` is 1 when ``done`` is high, the test was not aborted and no fail
bit is set. The core's ``done``, ``aborted`` and fail bits each cross
into the TAP through a two-flop synchroniser, and the TAP shows ``done``
only at an edge where none of the synchronised bits changed since the
edge before. The core changes them only together, when it answers and
when ``rst_n`` clears them, so a capture never holds a mix of old and new
bits: a reset near the capture gives the old answer or ``done`` low, never
a pass that was not reached. ``MBIST_STATUS`` shows an answer from the
third or fourth ``jtag_tck`` edge after the core raises ``done``, so the
first Capture-DR that can see it is the fourth or fifth edge. The
instruction register captures 0101. ``jtag_tdo`` is
launched on the rising edge of ``jtag_tck``, not on the falling edge as
IEEE 1149.1 has it, because the 16 ns output budget leaves too little of
the half period for a falling-edge launch through the output pad. A
host that samples TDO on the rising edge sees it half a period later than
usual: it must sample TDO for shift n at the rising edge of shift n + 1.
``jtag_tdo`` holds the bit of the last shift until the next rising edge,
so the last bit is still there in Exit1-IR or Exit1-DR, and is 0
otherwise. Test-Logic-Reset, reached by ``jtag_trst_n`` or by TMS, drops
the MBIST request. ``MBIST_CTRL`` captures the request as it stands.
``aborted`` and the fail bits read 0 while ``done`` is low.

Test mode
---------

With ``test_mode`` high, every scanned flop is clocked by ``clk_core``
through a clock multiplexer at the root of each domain, and the reset
synchronisers pass ``rst_n`` straight through. Eight scan chains run from
``ev_data[7:0]`` to ``out_data[7:0]`` while ``scan_en`` is high. The TAP
is not scanned. ``test_mode`` and ``scan_en`` must be low in normal use.
