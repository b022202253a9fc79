Gregale-PEC specification
=========================

Gregale-PEC sits beside a 128 x 64 SPAD array in flash-lidar and
time-resolved imaging modules. It takes the array's event stream, looks up
when the event's pixel and its eight neighbours last fired, scores the event
as afterpulse, crosstalk or signal, and tags or drops it. The chip is built
flat as one level, ``gregale``, on IHP SG13G2, with the core logic in
``gregale_core``. What is seen at the pins and in the registers is in
``doc/interface.rst``. This page gives the plan behind it: units, pipeline,
clocks, floorplan, power and the budgets that follow from them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
     - Work
   * - Receiver
     - ``gregale_rx``, ``gregale_async_fifo``
     - ``ev_clk``, ``clk_core``
     - input capture, 16-entry FIFO, time base and its handshake,
       overflow count
   * - Neighbourhood fetch
     - ``gregale_fetch``, ``gregale_map_bank``
     - ``clk_core``
     - FIFO pop, slot kinds, bank addresses, eight macros, window
       resolve and forwarding, map clear, scrub
   * - Score pipeline
     - ``gregale_score``
     - ``clk_core``
     - differences, binning, kernel lookup, sums, thresholds
   * - Classifier
     - ``gregale_classify``, output FIFO
     - ``clk_core``, ``ev_clk``
     - tag or drop, counters, histogram, readback, output registers
   * - Test
     - ``gregale_mbist``, ``gregale_bist_collar``, ``gregale_tap``
     - ``clk_core``, ``jtag_tck``
     - March C- on all macros, TAP; scan is inserted in the flow

Pipeline
--------

One slot enters the pipeline in every core cycle and nothing stalls it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F0
     - pop the input FIFO; the word becomes an event, write, read or
       discard slot
   * - F1
     - decode, six bank addresses and the write mask; the macros sample
       the read addresses at the end of F1
   * - F2
     - macro access; read data captured in flops at the macro pins; the
       event's write-back is sampled at the end of F2
   * - F3
     - resolve the six bank words into the 3 x 3 window and forward the
       write of the slot just ahead
   * - F4
     - nine differences, empty flags, nearest-neighbour search
   * - F5
     - binning against the edge tables
   * - F6
     - kernel lookup
   * - F7
     - sums
   * - F8
     - thresholds and class
   * - F9
     - tag or drop, counters, histogram, readback; output FIFO write

That is 10 cycles from the FIFO read to the output FIFO write, against the
limit of 12.

The map lives in eight two-port 512 x 32 macros, two pixels to a word. Bank
``2 (row mod 4) + (pair mod 2)`` with ``pair = column / 2`` holds a pixel at
address ``(row / 4) 16 + pair / 2``, in the low half for an even column.
Any 3 x 3 window then covers three row residues and both pair parities, so
one event reads exactly six banks on port A and writes its own entry on
port B with a half-word mask.

An event's write-back is sampled one edge after its read, which is the
edge that samples the next slot's read. The macro has no collision
handling, so a read of a word at the edge where that word is written is
wrong in both halves. F3 therefore takes, for every window entry in the
word that the previous slot's event wrote, the written value for its pixel
and the previous event's own resolved value for the other half. Every
earlier write is already in the array. This is a one-cycle loop from F3's
output registers back to its input, and its data comes from all eight
macros, which is why F3 sits in the middle of the macro channels.

Scrub
-----

Entries keep 15 bits of timestamp, so an entry left alone for 2^15 ticks
would look fresh again. The scrub uses slots with no event (idle, write,
read or discard). It reads one address in all eight banks on port A and
compares each entry's age with the core's copy of the time base. It clears
entries aged 18,432 to 31,711 ticks on port B, only at an edge where that
bank's port B is free and no port-A read of the same word is sampled. It
never clears a pixel that an event wrote at or after the scrub's read
edge, and it drops the whole visit if its read was sampled at the edge
where that word was written.

A visit that is dropped, or whose clear still waits at the next empty
slot, withholds the next FIFO pop, so the scrub gets the following slot
for the same address. The address advances only after a complete visit.
Without this, a pixel that fires in every event slot would make every
visit of its word collide with its write-back, and its quiet neighbour in
the same word would alias after 2^15 ticks. Only an empty slot (no word
popped) withholds. Configuration words also give the scrub a slot, but a
stream that alternates them with events could otherwise withhold a pop in
every fourth slot while taking only three words, and the input FIFO would
overflow. So at most one pop is withheld per empty slot, and a withheld
slot never withholds again.

Time base and its copy
~~~~~~~~~~~~~~~~~~~~~~

The time base in ``gregale_rx`` counts ``ev_clk`` cycles and is loaded
with every event's timestamp, one edge after the capture. It restarts
from 0 at reset while the sensor's count carries on, so it carries a flag
that the first event after reset sets, and the scrub clears nothing until
the core's copy has that flag. From then on the time base is never ahead
of the sensor's count, since no timestamp is, and at most 1,025 ticks
behind it: a timestamp 1,024 ticks late, loaded one edge later.

The core's copy is a snapshot taken under a toggle handshake. The request
needs at most four ``clk_core`` edges to be loaded in the core (two
synchroniser stages, one edge of metastable settling, the load), and the
acknowledge at most three ``ev_clk`` edges back. At the ratio below that
is 7 ticks a round, and the copy is replaced up to 4 ``clk_core`` edges
after the next snapshot, so it lags the time base by at most 12 ticks. It
does not move while ``ev_clk`` is stopped, and neither does the sensor's
count. So the copy is never ahead of the sensor's count and at most
1,025 + 12 = 1,037 ticks behind it, and every entry in the map is at most
1,037 ticks ahead of the copy.

For example, an on-time event at pixel P stamped S, then one stamped
S + 1 - 1,024 at the next edge, then an on-time one at P's neighbour
stamped S + 2. The copy can hold the late event's time while the
neighbour's entry, 1,025 ticks ahead of it, is already written, and
``ev_clk`` may stop right there. Against the copy that entry's age is
2^15 - 1,025 = 31,743 ticks, which the window must leave alone.

Window
~~~~~~

The window bounds follow from these limits:

* Entries aged 2^14 or more already count as empty, so the clear only has
  to finish before the entry aliases.
* The upper bound, 32,767 - 1,056 = 31,711, leaves 1,056 ticks for
  entries ahead of the copy (1,024 for late events and 32 for the copy's
  lag and the load edge, against the 1,037 needed), so an entry written
  by a late event or after the last snapshot never looks old.
* The lower bound, 2^14 + 2,048 = 18,432, keeps every entry that an event
  can still see as live. The copy is never ahead of the sensor's count,
  and an event's timestamp is at most 1,024 ticks behind the count, so
  an entry cleared at 18,432 is at least 17,408 ticks older than any
  later event, which leaves 1,024 ticks spare.

Worst case
~~~~~~~~~~

The bound comes from the empty slots that a fixed-rate input leaves. In
any N core cycles at most floor(N / R) + 1 words arrive, where R is the
ratio of ``clk_core`` to ``ev_clk`` (1.15, or 23 / 20, at the nominal
rates), and the FIFO holds at most 16 at the start, so at least
N - floor(N / R) - 17 of those slots pop nothing. A withheld slot counts
among them, and the word it leaves in the FIFO takes a later slot that
would have been empty.

An address costs the scrub at most three empty slots. Take a stale entry
beside a pixel that fires in nearly every slot, so that its clear is
blocked by an event read of its word or by a write-back into its bank at
every edge but an empty one. At the first empty slot after the load, the
event just ahead still writes that bank, and the clear waits. The read of
the next address in that slot is wasted, since a new address is taken only
once the last one's clears are out. The clear is now stuck, so the next
empty slot withholds a pop, and both the clear and the next read go out in
the withheld slot, even if the read in the empty slot before it met a
write-back of its word. Three slots is the most: a withheld slot has no
event ahead of it and none in F1, so nothing blocks a read or a clear in
it.

A visit that finds an entry below the window is followed by the next
visit of that address and its clear within 512 x 3 + 3 = 1,539 empty
slots. At the nominal rates N - floor(20 N / 23) - 17 >= 1,539 holds from
N = 11,922 core cycles, 103.7 us or 10,367 ticks. At the visit before the
clear the entry's age against the copy was under 18,432, so its true age
was under 18,432 + 1,037. Adding the sweep and a tick for the
read-to-clear pipeline, no entry lives past
18,432 + 1,037 + 10,367 + 1 = 29,837 ticks. That is 1,874 ticks inside
the window's upper end and 2,931 ticks short of aliasing. With every
timestamp on time the time base is one tick behind the count, and the
bound is 18,432 + 13 + 10,367 + 1 = 28,813 ticks. The FIFO bound is safe
rather than exact: a withheld pop leaves one word, which the next empty
slot takes back, so the FIFO holds about two words here, not 16.

The same sum gives the lowest clock ratio. The sweep takes
1,556 / (R - 1) ticks, roughly, and the bound must stay within the
window's upper end, 31,711 ticks. That holds for R = 1.128 (13,704 core
cycles, 12,149 ticks, a bound of 31,619) and fails for R = 1.127 (a bound
of 31,715). So ``clk_core`` runs at 115 MHz at most and at least 1.128
times ``ev_clk``, and ``ev_clk`` at 100 MHz at most. Outside that limit
the scrub can fall behind, and with ``ev_clk`` as fast as ``clk_core`` a
full-rate stream leaves no empty slot at all.

A Murphi model of the scrub with this rule, a fixed-rate input behind a
FIFO and a free choice of pixels checks at its smallest size that an
address costs at most three empty slots and that a stale entry is cleared
within 3 x (addresses + 1) of them, both exactly (one less fails). The
bench's ``scrub_worst`` run drives the worst stream at full rate and fails
at an age past 28,813 ticks, and its ``scrub_config`` run alternates
events with configuration words at full rate, each event aimed at the
word that the scrub reads next, and fails on any lost word. Its
``scrub_late`` run follows an event 1,024 ticks late with on-time events
1 to 12 ticks later, in the same map word and in others, with and without
an ``ev_clk`` stop of 14 us (longer than a sweep of idle slots), and its
``scrub_reset`` run checks the first event after each of 40 resets, three
in four followed by such a stop one or two edges after the capture, with
the sensor's count set so that the early trials' first entries would look
aged to a copy taken before them.

FIFO depths
-----------

The core runs at least 12.8% faster than ``ev_clk``, so the input FIFO only
holds the words in flight across its synchronisers (about three core
cycles) and the word that each withheld pop leaves (one at a time). Sixteen
entries leave room for both. Every input word gives at most one output
word, and the output FIFO drains at one word per ``ev_clk`` cycle, so it
holds at most the 16 input entries and 10 pipeline slots behind a stopped
``ev_clk``: 32 entries.

Words that arrive at a full input FIFO are lost and counted in
``OVERFLOW_COUNT``. The count lives in the ``ev_clk`` domain as a 16-bit
Gray code, and each bit crosses into the core through its own
synchroniser. The count stops at 0xFFFF, whose Gray code is 0x8000, and
only a reset clears it. Since the Gray value itself never wraps, the
synchronised copy in the core never wraps either, and a read taken while
the count stops gives 0xFFFF.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty, setup and hold
   * - ``clk_core``
     - pad
     - 8.695 ns (115 MHz); 40 ns in ``shift``
     - 0.261 and 0.05 ns; 1.2 and 0.05 ns in ``shift``
   * - ``ev_clk``
     - pad
     - 10 ns
     - 0.3 and 0.05 ns
   * - ``jtag_tck``
     - pad
     - 40 ns
     - 1.2 and 0.05 ns
   * - ``out_clk``
     - generated on the ``out_clk`` port from ``ev_clk``
     - 10 ns
     - as ``ev_clk``

Setup uncertainty is 3% of each period. The three pad clocks are
asynchronous to each other. The crossings are the input FIFO's Gray
pointers (``ev_clk`` to ``clk_core``), the time base handshake (``ev_clk``
to ``clk_core``), the overflow count in Gray code (``ev_clk`` to
``clk_core``), the output FIFO (``clk_core`` to ``ev_clk``), the MBIST
request and status handshake (``jtag_tck`` and ``clk_core``), and ``rst_n``
into a reset synchroniser in each of ``clk_core`` and ``ev_clk``. Each
crossing has a 5 ns bound in the constraints and no hold check.

In test mode a clock multiplexer at the root of the ``ev_clk`` domain
selects ``clk_core``, so every scanned flop runs on the scan clock and the
chains need no lock-up latches. The reset synchronisers pass ``rst_n``
straight through in test mode. The TAP is not scanned.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - What it times
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk_core``, ``ev_clk``, ``out_clk``, ``jtag_tck``
     - every functional path, and the BIST paths, since the BIST
       enables are left free
   * - ``shift``
     - ``test_mode`` = 1
     - ``clk_core`` at 40 ns, ``out_clk``, ``jtag_tck``
     - shift and capture paths on the single scan clock, ``scan_en``
       free
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - as ``func``
     - the BIST enables' changes and the BIST inputs at 8.695 ns

Floorplan
---------

The chip is pad-limited. The east side carries 26 pads of 80 um (22
outputs with ``out_clk`` near the middle, and VDD, VSS, IOVDD and IOVSS).
With the 180 um corner cells, the 140 um bond-pad and seal-ring offset on
each side and the I/O fillers that the kit needs next to supply pads, the
die is about 2.76 mm square and the core about 2.0 mm. Each half side has
about 1,040 um of pad row and holds at most 12 pads (960 um).

The area rule asks for 53% core utilisation. The standard cells take
about 0.75 mm2 with scan flops, and the eight macros 8 x 219.77 x 685.49 um
= 1.205 mm2, so 53% would need a core of 3.69 mm2, 1.92 mm square. The pad
ring's core of about 2.0 mm is larger, so the ring sets the die at RTL
freeze and utilisation comes out near 48%. The die does not grow after
that.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads, from the west or south end
     - Count
   * - West
     - VDD and VSS next to the keep-out, then 23 inputs with ``ev_clk``
       near the middle
     - 25
   * - North
     - west half: 9 inputs, IOVDD, IOVSS; east half: 5 JTAG pads, 2 VDD,
       2 VSS, IOVDD, IOVSS
     - 22
   * - East
     - 22 outputs with ``out_clk`` near the middle, and VDD, VSS, IOVDD,
       IOVSS among them
     - 26
   * - South
     - west half: ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``,
       2 VDD, 2 VSS, IOVDD, IOVSS; east half: 12 outputs
     - 22

That is 75 signal pads and 20 supply pads, 95 in all, with at least one
core VDD and VSS pad on every side.

::

    north pads: input (west half) | JTAG (east half)
    +---------------------------------------------------------+
    | RX capture,  | [M][ch][M] [M][ch][M]   north row         |
    | FIFO write   |                                classifier|
    | config       |  F1 address / F3 resolve / score / kernels|
    | FIFO read    |          central band, data flows east    |
    |              | [M][ch][M] [M][ch][M]   south row out FIFO|
    | KEEP-OUT 300 |                         output registers  |
    +---------------------------------------------------------+
    south pads: clock, reset, test (west half) | output (east half)

The macros sit in two rows of four, flush with the north and south core
edges, turned so that their pin edges face each other in pairs across four
vertical channels. Read-capture flops, address and write drivers and the
BIST collars sit in the channels, which open onto the central band where
F3 to F8 sit. The south row starts east of the keep-out with a channel of
at least 100 um. The input logic sits in the north-west, near the input
pads, and the output FIFO's read side and output registers in the
south-east.

The keep-out is the south-west 300 x 300 um of the core, with a placement
blockage and routing blockages on Metal1 to Metal5, and no power grid
below TopMetal1. A process monitor goes there at tapeout.

Spare-cell groups sit on a grid of at most 280 um pitch in the open
standard-cell area, so that no cell is more than 198 um from one, with at
least two more in every macro channel and in the strip beside the keep-out.
The reach is measured on the placed design.

Power
-----

The core grid has Metal1 rails, 4 um stripes on TopMetal1 and TopMetal2 at
a 75.6 um pitch, and a TopMetal1 and TopMetal2 core ring fed from the six
VDD and six VSS pads. Every rail joins each TopMetal1 stripe that it
crosses through a via stack. The grid has no Metal5 stripes, since Metal5
runs along the rails and a stripe there would hide the rail below it from
the stacks. Each turned macro has its supply pins upright on Metal4, so a
macro grid for each orientation joins them through Metal5 from TopMetal1
stripes, with a VDD stripe inside the 47 um band of VDD stubs at the pin
edge. Decap cells take at least 5% of the standard-cell area and go in
before detailed routing.

The IR limit is 2% per core rail at 1.25 times the power of the full-rate,
dense-neighbourhood workload. Static drop scales with current, so the limit
is 2% / 1.25 = 1.6% at the workload's own power, and sign-off judges it at
the slow corner (1.08 V), where the requirement sets it. The chip is one
flat level, so the whole budget belongs to it and flat timing across a
hierarchy does not apply.

Sign-off's power and IR figures rest on the bench's ``test=workload``
stimulus, so its density is what the limit assumes. Its 22,000 events come
from four drifting 6 x 6 patches with afterpulses and crosstalk at the
full 100 Mevents/s. Run through the reference model
(``model/workload_density.py``), an event finds on average 7.47 of its
eight neighbours live (written less than 2^14 ticks before it), 77.8% of
the events find all eight live and 99.9% at least one. So nearly every
event scores nine window positions, which is the dense case for the score
pipeline's switching.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - Macro read into capture flop
     - 8.695 - 0.261 - 7.04 (clock to output with 5% derate) - 0.15 setup
       leaves about 1.2 ns for wire and skew, so the capture flops sit at
       the macro pins on the macro's clock branch with no logic between
   * - Macro inputs, hold
     - 0.85 to 1.0 ns at slow and 0.35 ns at fast; inputs come from the
       central band through the F1 logic and the channel wire, and delay
       cells make up the rest (up to 2,000 budgeted)
   * - F3 resolve loop
     - one cycle, from capture flops up to 1 mm away
   * - Kernel tables to eight lookups
     - one cycle; the tables sit amid their lookups
   * - Input capture
     - clock insertion to the capture flops may exceed the data path by at
       most 0.95 ns (hold against the 1.0 ns minimum input delay)
   * - Output
     - data changes after ``out_clk`` at the pin and within 5.7 ns of it;
       every data bit gets at least 0.5 ns of fixed delay at the fast
       corner, since the pads' rise and fall differ by about 0.5 ns into
       10 pF
   * - TDO
     - launched on the rising edge of ``jtag_tck``; a falling-edge launch
       would leave 2.8 ns for the flop and a pad that takes 3 to 5 ns

Kernel depth
------------

``KERNEL_BINS`` (16 to 48, in ``gregale_pkg``) scales binning, kernels and
histogram. It is set from the first synthesis to bring the logic cell count
nearest 31,000.

Levels
------

The chip is one flat level, ``gregale``: the eight macros are the kit's
SRAMs and there is no hardened partition, so sign-off times the whole
chip in one flat netlist with the final parasitics, and timing across a
hierarchy of partitions (block views at the top) does not apply.

RTL freeze
----------

The RTL was first frozen at commit ``c0993ee``, on which the first whole
sign-off of the routed, filled chip ran. From there on an RTL change needs
a reason from a report, a review or a failing test, named in its commit.
Review case S1 gave two (commits ``7967742`` and ``fbd2f5b``): the scrub's
worst case at full rate did not fit the old clear window, so its lower
bound moved from 24,576 to 18,432 ticks, and a stream dense with
configuration words could withhold pops faster than the FIFO drains, so
only an empty slot withholds now (see Scrub). The freeze moved to
``fbd2f5b``, the RTL of releases 1.0 and 1.1. Release 1.2 changes the RTL
again (commits ``7593541`` and ``cf4b9e7``) for two failing cases: the
scrub's window top and the time base's flag (see Scrub), and the
synchronised MBIST result in the TAP (interface, TAP). It also takes in
release 1.1's ``OVERFLOW_COUNT`` and sets the IDCODE's version to 0x4.

The die that the area rule fixes is the larger of the two. At 53% core
utilisation the synthesised cells (0.527 mm2) and the macros (1.205 mm2)
need a 1.81 mm core, a die of 2,568 um square (the floorplan stage's
figure); with the plan's estimate for cells with scan flops, 0.75 mm2, the
die would be about 2,659 um. The pad ring needs 2,760 um, so it sets the
die: 2,760 x 2,760 um = 7,617,600 um2, with a core of
1,999.68 x 1,995.84 um.
