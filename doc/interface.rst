=====================
ginseng-hdc interface
=====================

ginseng-hdc turns each firing line of a 1,280-nozzle piezo head into drive
waveforms and switch masks. Two-bit drop codes arrive on the line input, the
selection lanes turn each code into a rail choice and an eight-segment switch
mask, the streamer sends the masks to the head-data serializer one segment at a
time, and four channels play trimmed waveforms to the DACs. This document gives
what is seen at the ports and registers, fully enough to verify the block from.
The plan (see *ginseng-hdc design plan*) gives the units, floorplan and clocks.

All times are in cycles of ``core_clk`` unless a clock is named. "Edge" means a
rising edge of ``core_clk``.

RTL freeze
==========

The RTL is frozen as of commit f604f8f, which added the sequence, capture and
access clock gates (see *ginseng-hdc design plan*, Gating). The outline is
frozen with it: a die of **1,962.24 x 1,319.22 um (2.589 mm2)** around a core
of 1,942.08 x 1,296.54 um, derived in *ginseng-hdc design plan*, Floorplan,
from 52% start utilization at 3:2. A later RTL change needs a reason from a
report, a review or a failing test, recorded here with the change.

Changes since the freeze: none.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 137.5 MHz (7.272 ns).
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       synchronizer.
   * - ``line_data[31:0]``
     - in
     - core
     - One beat of 16 drop codes. Bits ``[2i+1:2i]`` hold the code of nozzle
       ``16b + i`` of beat ``b``.
   * - ``line_last``
     - in
     - core
     - Marks the last beat of a line. A well-formed line has it on beat 79
       only.
   * - ``line_valid``
     - in
     - core
     - A beat is offered.
   * - ``line_ready``
     - out
     - core
     - The block takes the beat in this cycle. A beat moves when
       ``line_valid`` and ``line_ready`` are both high at an edge.
   * - ``mask_data[63:0]``
     - out
     - core
     - One beat of a mask plane: bit ``i`` belongs to nozzle ``64 x block + i``.
   * - ``mask_plane[3:0]``
     - out
     - core
     - The plane of the beat: 0 to 7 are segment masks, 8 and 9 the rail
       choice bits CHOICE[0] and CHOICE[1].
   * - ``mask_valid``
     - out
     - core
     - A beat is offered on ``mask_data`` and ``mask_plane``.
   * - ``mask_ready``
     - in
     - core
     - The serializer takes the beat. It may be held low for any time.
   * - ``mask_latch``
     - out
     - core
     - Latch strobe, high for exactly one cycle. The serializer latches the
       planes that it has received since the previous strobe.
   * - ``dac_clk``
     - out
     - core / 4
     - DAC clock, ``core_clk`` divided by four. The DACs capture on its rising
       edge.
   * - ``dac_sample[47:0]``
     - out
     - ``dac_clk``
     - Channel ``c`` drives bits ``[12c+11:12c]``, an unsigned 12-bit code.
       Changes only on the edge at which ``dac_clk`` falls.
   * - ``ahb_hclk``
     - in
     -
     - Fabric clock, 50 MHz, asynchronous to ``core_clk``. It may stop
       between transfers.
   * - ``ahb_hresetn``
     - in
     - ahb
     - Fabric reset, active low. Asserted asynchronously, released
       synchronously to ``ahb_hclk``, as the fabric master's own reset is.
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - ahb
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ahb
     - AHB-Lite slave outputs.
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - Scan shift enable and test mode. Both are low in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift
     - Eight scan chains. ``scan_out`` is low in the RTL; the chains are
       stitched in the layout.

Every output comes straight from a register, and every input goes first into
a register placed next to its pin. There are two exceptions. ``line_valid``
also enables the clock of the line input's registers, so that they take no
clock edge while no beat is offered, and ``mask_ready`` is also the load
enable of the mask output registers, so that a beat is replaced in the cycle
in which it is taken.

Drop codes and nozzle state
===========================

A drop code is 0 (no drop) to 3 (the largest drop). Each nozzle keeps a state
byte from line to line:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[1:0]``
     - previous code
     - The code that the nozzle fired in the last selected line.
   * - ``[3:2]``
     - meniscus
     - 0 ready, 1 settling, 2 recovering, 3 dry.
   * - ``[7:4]``
     - idle count
     - Lines since the nozzle last fired a drop, saturating at 15.

For every selected line, each nozzle with stored state (``p``, ``m``, ``n``) and
new code ``c`` gets an advanced meniscus ``m'``:

.. list-table::
   :header-rows: 1

   * - Stored state
     - ``m'``
   * - ``p`` not 0, and ``m`` dry or recovering
     - recovering
   * - ``p`` not 0, and ``m`` ready or settling
     - settling
   * - ``p`` = 0, ``m`` ready
     - dry if ``n >= DRY``, else ready
   * - ``p`` = 0, ``m`` settling
     - ready if ``n >= SETTLE``, else settling
   * - ``p`` = 0, ``m`` recovering
     - ready if ``n >= RECOVER``, else recovering
   * - ``p`` = 0, ``m`` dry
     - dry

``SETTLE``, ``RECOVER`` and ``DRY`` are the fields of the THRESHOLDS register.
The nozzle then reads table entry ``16p + 4c + m'``, and its state becomes
(``c``, ``m'``, ``n'``) with ``n' = 0`` when ``c`` is not 0 and
``n' = min(n + 1, 15)`` otherwise.

When STATE_INIT is pending at a selection start, that line takes
(``p``, ``m``, ``n``) = (0, ready, 0) for every nozzle instead of the stored
state, and clears STATE_INIT. A STATE_INIT written in the cycle of a
selection start stays pending for the next selection. The stored states are random after power-up, so
the host sets STATE_INIT before the first start.

A table entry holds a rail choice (``CHOICE``, 0 to 3) and a segment mask
(``MASK``). Bit ``s`` of the mask closes the nozzle's switch in segment ``s``.
The choice says which channel's waveform the nozzle follows for the whole line.

Line input
==========

A line is 80 beats. Beat ``b`` carries nozzles ``16b`` to ``16b + 15``, and the
beat with ``line_last`` ends the line. The block holds two line buffers, each
either free or full. It writes a line into the next buffer in turn and raises
``line_ready`` only while that buffer is free, in at most every other cycle and
never while the core is in reset.

When a line ends, the block does one of three things:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The line was selected late (see below)
     - The line is discarded. The buffer stays free.
   * - 80 beats, ``line_last`` on the last
     - The buffer becomes full.
   * - Any other length, while RUNNING
     - LINE_LENGTH is set. The buffer becomes full with all-zero codes, so the
       line keeps its place in the sheet and prints blank.
   * - Any other length, while not RUNNING
     - LINE_LENGTH is set and the line is discarded. The buffer stays free.

Beats after the 80th of a line are taken and dropped until ``line_last``. So
after a reset of either side the block realigns at the next ``line_last``. An
upstream that is reset in mid-line sends the cut line again. The stub and that
line end as one line of the wrong length, which prints blank in the cut line's
place.

A buffer stays full until the selection of its line ends. If the next line's
buffer is not full when its selection starts, the line is selected with all
codes zero, LATE_CODES is set (not for line 0 of a sheet), and the next line to
end at the input is taken as that line's late codes and discarded. A line that
ends in the same cycle as its selection starts is late. More than one line may
be late in this way (up to 255), and each late one is discarded in turn. A late
line of the wrong length still sets LINE_LENGTH.

Line schedule
=============

The line timer counts DAC periods (four cycles). A line lasts LINE_PERIOD DAC
periods. Three lines are in flight at once: while line ``k`` fires, line
``k + 1`` is selected and the codes of line ``k + 2`` arrive.

Start
-----

START is taken only when READY is set. The priming period starts with the
next channel read cycle, one to four cycles after the write. The block then
runs one priming period of LINE_PERIOD DAC periods, in which line 0 is selected and its first planes
are sent, the channels drive the REST level, and no strobe leaves. Line 0
starts at the end of the priming period, line ``k`` ``(k + 1) x LINE_PERIOD``
DAC periods after the priming period starts. At each line start the selection
of the next line starts.

Selection
---------

Selection of a line ends at most ``3,360 / LANES`` cycles after it starts (420
with eight lanes, 840 with four). Every selection takes the same time, 213
cycles with eight lanes and 335 with four, whatever its codes, so SELECT_MAX
reads either 0 or that value. SELECT_MAX records the longest time, in
cycles, from a selection start to the write of the last mask word. The result is
a line's ten planes in one of the two mask buffers, whose selected flag is set
by the last write.

Firing
------

Each channel reads sample ``n`` of its memory ``n`` DAC periods after the line
start. A sample is 16 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[11:0]``
     - code
   * - ``[12]``
     - segment boundary (read only on channel 0)
   * - ``[13]``
     - end of waveform
   * - ``[15:14]``
     - reserved, ignored

The channel drives ``clamp(floor(code x GAIN / 2048) + OFFSET, 0, 4095)``, with
GAIN unsigned 1.11 and OFFSET signed. A channel reads until its end-of-waveform
sample, which it still plays, and then holds its output until the next line
start. A channel whose memory holds no end-of-waveform flag reads on to the
line end.

The output of sample ``n`` changes on ``dac_sample`` exactly five cycles after
the edge at which the memory reads it, on an edge where ``dac_clk`` falls.
``dac_clk`` rises two cycles later, so each code is stable for two cycles on
either side of the rising edge.

Boundaries and strobes
----------------------

Channel 0's samples with the boundary bit set are the boundaries of the line,
counted from 0. Sample 0 is always boundary 0, whatever its bit. Each of
boundaries 0 to 7 sends one strobe: ``mask_latch`` rises on the same edge as
that sample's code on ``dac_sample`` and stays high for one cycle. Boundary 0
latches planes 8, 9 and 0, and boundary ``b`` latches plane ``b``. Boundaries
after the eighth, and boundaries at sample LINE_PERIOD - 16 or later, send no
strobe. ``mask_valid`` is low in the cycle in which ``mask_latch`` is high, and
a beat taken on the edge at which ``mask_latch`` rises belongs to that strobe.

Mask stream
-----------

A plane is sent as 20 beats, blocks 0 to 19 in order, each with its plane
number on ``mask_plane``. After the strobe of boundary ``b`` (0 to 6) the
streamer sends plane ``b + 1`` of the same line. The planes for the next line's
start (8, 9 and 0, 60 beats) follow the pre-send point, which is the first of:

* the strobe of boundary 7,
* the edge on which channel 0's end-of-waveform sample leaves,
* the deadline, the edge on which sample LINE_PERIOD - 16 would leave, 64
  cycles before the next line's boundary-0 strobe.

Each pre-send point drops the rest of the plane being sent, as a strobe does.
Where channel 0's end-of-waveform sample is also a boundary, its strobe leaves
and the pre-send follows, so no further segment plane is sent.

The pre-send waits until the next line's mask buffer is selected. If that
buffer is still not selected at the deadline, the streamer
sends 60 zero beats in its place, and the next line fires with zero planes
throughout. In the priming period the pre-send point is the start.

When a strobe leaves before a plane's 20 beats have been taken, the rest of
that plane is dropped and the streamer goes on with the next plane. The block
then drops the planes silently (the A1 stepping adds a status bit for it).

The host keeps boundary 7, or channel 0's end-of-waveform sample where fewer
boundaries are flagged, at least 20 DAC periods before the line end,
consecutive boundaries 0 to 7 at least 7 DAC periods apart, plus the cycles
with ``mask_ready`` low in the plane between them, and LINE_PERIOD at least
160. With ``mask_ready`` low for at most 16 cycles during a pre-send, every
line then fires with all its planes.

Stop
----

STOP takes effect at the end of the line in progress (or of the priming
period), and no further line starts. In the line's last DAC period, three
cycles before the line end, the streamer drops any pre-send in progress,
because the sequencer acts on the stop one DAC period before the line end and
the streamer follows one cycle later. It offers the first of 60 zero beats
(planes 8, 9 and 0) on the edge of the line end and sends a strobe one cycle
after the last of them is taken, so that every switch opens. The channels hold
their last code until then. On the first edge after the strobe at which
``dac_clk`` falls, the channels drive the REST level, RUNNING clears, READY is
set, and the block clears its line buffers, its late-line count, any partial
line at the input and both selected flags. Only then does the host send the
next sheet's codes.

The state banks keep their contents over a stop. The first line after the next
start reads the state written by the last line that fired.

Core reset
----------

After ``core_rst_n`` is released, ``dac_clk`` stays low and the block sends 60
zero beats and a strobe, as at a stop. The first of these beats is offered
(``mask_valid`` rises) on the fourth edge after the first edge that samples
``core_rst_n`` high. ``dac_clk`` rises two cycles after the
strobe and first falls four cycles after it. On that falling edge the channels
drive the REST level (0 after reset) and READY is set. A latched switch never
stays closed across a core reset longer than these 60 beats.

The state banks keep their contents unless the reset cuts a selection, which
can leave the bank that it writes corrupt. The reset also clears the pointer
to the bank that the last fired line wrote, so the next sheet may read the
other bank. The host writes STATE_INIT before the next START. The line and
mask buffers are written whole before they are read, so a cut write there
never reaches the head.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``core_rst_n``
     - 4 periods of ``core_clk`` and 4 of ``ahb_hclk`` (80 ns)
     - Everything in the core domain: registers, table, flags, timer and
       channels. The sample memories keep their contents. A selection, line
       or mask write that the reset cuts can leave the state bank, line buffer
       or mask buffer that it was writing corrupt (see Core reset).
   * - ``ahb_hresetn``
     - 4 periods of ``ahb_hclk`` and 4 of ``core_clk`` (80 ns)
     - The AHB slave and the AHB side of the register crossing.

A core reset alone stops printing at once. The AHB side sees it through the
register crossing's core status, on the second ``ahb_hclk`` edge after
``core_rst_n`` falls. From then until it has seen the reset end, every AHB
access to the block gets an ERROR response, and an access that was waiting on
the core ends with ERROR within 16 cycles of its address phase. An access
that the core answered before the AHB side saw the reset may end with OKAY. A
sample-memory write that the core has started when the reset reaches it
lands whole in its own word, no write starts after that, and every other
word keeps its contents. After the reset, ``line_ready`` and ``mask_valid``
come up again as above.

An AHB reset alone leaves the core printing. A transfer that it cuts off may or
may not have taken effect in the core, and the core completes its side of the
handshake on its own. The first access after ``ahb_hresetn`` rises, even in the
first cycle, is taken and served normally; it waits until the register
crossing's synchronizers have settled after the reset.

AHB-Lite slave
==============

The slave takes 32-bit accesses (``ahb_hsize`` = 2) to word-aligned addresses.
Every access to a mapped address crosses into the core domain and ends within
16 ``ahb_hclk`` cycles of its address phase, with wait states. An access of
another size gets an ERROR response and has no effect. An access to an
unmapped address gets OKAY (ERROR while the core is in reset, as every access
does), reads zero and has no effect. IDLE and BUSY transfers get a zero-wait
OKAY. ERROR takes the two cycles that AHB-Lite requires. An access that the
slave answers on its own (an unmapped address, or a size other than 2) has one
wait state before its OKAY or its two ERROR cycles. In the first three cycles
after ``ahb_hresetn`` rises such an access has four, three and two wait
states, because the slave answers nothing before the register crossing's
synchronizers have settled after the reset.

Registers
=========

Offsets are byte addresses. Fields not listed read zero and ignore writes.
W1 bits act when written with 1 and read zero; W1C bits clear when written
with 1.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 10 8 44

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x0000
     - CTRL
     - [0] START
     - W1
     - 0
     - Start printing. Ignored unless READY.
   * -
     -
     - [1] STOP
     - W1
     - 0
     - Stop at the end of the line in progress. Ignored unless RUNNING.
   * -
     -
     - [2] STATE_INIT
     - W1, R
     - 0
     - The next selection takes the reset state for every nozzle. Reads 1
       while pending.
   * - 0x0004
     - STATUS
     - [0] RUNNING
     - R
     - 0
     - From an accepted START to the end of the stop.
   * -
     -
     - [1] READY
     - R
     - 0
     - Stopped, with the clearing strobe sent.
   * -
     -
     - [2] PRIMING
     - R
     - 0
     - In the priming period.
   * -
     -
     - [8] LATE_CODES
     - W1C
     - 0
     - A line's codes were not complete at its selection start.
   * -
     -
     - [9] LINE_LENGTH
     - W1C
     - 0
     - A line ended with other than 80 beats.
   * -
     -
     - [10] SEGMENT_SHORT
     - R
     - 0
     - Reserved for the A1 stepping (see A1 stepping). Reads 0 in A0.
   * - 0x0008
     - LINE_PERIOD
     - [9:0]
     - RW
     - 859
     - Line period in DAC periods (859 gives 40.01 kHz). At least 160.
       Change it only while not RUNNING.
   * - 0x000C
     - THRESHOLDS
     - [3:0] SETTLE, [7:4] RECOVER, [11:8] DRY
     - RW
     - 2, 4, 8
     - Meniscus thresholds in lines.
   * -
     -
     - [12] DRY_DOWNGRADE
     - R
     - 0
     - Reserved for the B1 stepping (see B1 stepping). Reads 0 in A0, A1
       and B0.
   * - 0x0010
     - REST
     - [11:0]
     - RW
     - 0
     - Code that every channel drives outside printed lines, untrimmed.
   * - 0x0014
     - LINE_COUNT
     - [15:0]
     - R
     - 0
     - Lines started since the last START, wrapping.
   * - 0x0018
     - SELECT_MAX
     - [15:0]
     - R, W
     - 0
     - Longest selection in cycles. Any write clears it. A write in the
       cycle in which a selection ends leaves that selection's time.
   * - 0x001C
     - CONFIG
     - [3:0] LANES
     - R
     - LANES
     - Number of selection lanes.
   * - 0x0020 + 4c
     - TRIM0 to TRIM3
     - [11:0] GAIN, [27:16] OFFSET
     - RW
     - 0x800, 0
     - Channel ``c`` gain (unsigned 1.11) and offset (signed).
   * - 0x0100 + 4i
     - TABLE0 to TABLE63
     - [7:0] MASK, [9:8] CHOICE
     - RW
     - 0
     - Drop table entry ``i``.
   * - 0x2000 + 0x800 x c + 4k
     - SAMPLES0 to SAMPLES3
     - [15:0] sample 2k, [31:16] sample 2k+1
     - RW
     - none
     - Sample memory of channel ``c``, ``k`` = 0 to 511. Not reset.

Shared resources
================

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AHB access to a sample memory while its channel reads
     - The channel reads in one cycle of every four, and the access takes one
       of the other three. Every DAC sample is the one that the schedule
       names. Whether a sample written in the DAC period in which it is read
       plays old or new is free.
   * - Table write while lanes read the table
     - The write takes effect one cycle after the core sees it. Which nozzles
       of the line in selection see the new entry is free. The host writes the
       table while not RUNNING when a line must use one table throughout.
   * - THRESHOLDS, TRIM or REST write while RUNNING
     - THRESHOLDS and REST take effect within two cycles after the core sees
       the write. A TRIM write takes effect on the next core edge one cycle
       after ``dac_clk`` rises (at once while ``dac_clk`` stands still), at
       most four cycles after the core sees it. The channels read their
       samples on those edges, so each sample plays with the GAIN and OFFSET
       of one TRIM. Which sample or nozzle sees it first is free.
   * - Line input against selection of the same buffer
     - Never meet: the input writes only a free buffer, and a buffer becomes
       free when its selection ends.
   * - Transposer against streamer on one mask buffer
     - Never meet: the streamer reads a buffer only once it is selected, and
       the selection of a line starts only after the buffer's previous line has
       fired.
   * - STOP and START in one write
     - START is ignored unless READY, STOP unless RUNNING, so only the one
       that applies to the present state acts.
   * - Core reset during an AHB access
     - The access ends with ERROR, or with OKAY if the core answered it before
       the AHB side saw the reset. A register write is undone by the reset. A
       sample-memory write lands whole in its own word or not at all.
   * - AHB reset during an AHB access
     - The access may or may not take effect; its order against later
       accesses is kept.

A1 stepping
===========

The A1 stepping differs from A0 in two ways, and in nothing else at the ports
and registers.

.. list-table::
   :header-rows: 1

   * - Change
     - A1 behaviour
   * - Meniscus override
     - A nozzle whose previous code ``p`` and new code ``c`` are both 3 reads
       table entry 61 (meniscus settling), whatever ``m'`` is. Its state still
       becomes (``c``, ``m'``, ``n'``). ``p`` and ``c`` are the values that the
       selection uses, so a line under STATE_INIT (``p`` = 0) and a blank line
       (``c`` = 0) never take the override.
   * - STATUS[10] SEGMENT_SHORT
     - W1C, reset 0 by the core reset. Set one cycle after a strobe leaves
       while a beat of the plane that it latches has not been taken; a beat
       taken on the strobe's own edge counts as taken. A pre-send point that
       is not a strobe, and the clearing strobe after a stop or a core reset,
       never set it. A set and a clear in the same cycle leave it set, and a
       read in the cycle of a set may see either value.

B1 stepping
===========

B1 is the metal-only respin of B0 (the 165 MHz grade, which behaves as A1).
It differs from B0 in one register bit and in what the lanes do while that
bit is set, and in nothing else at the ports and registers. The bit resets to
0, and with it clear B1 selects every nozzle exactly as B0 does, so heads
already in the field keep their behaviour.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Description
   * - 0x000C
     - THRESHOLDS
     - [12] DRY_DOWNGRADE
     - RW
     - 0
     - Fire a dry nozzle's first drop at most as code 2. Reset by the core
       reset. In B0 (and A0, A1) the bit reads 0 and a write to it has no
       effect.

``SETTLE``, ``RECOVER`` and ``DRY`` keep their places and meaning. Software
written for B0 keeps B0's behaviour on B1 only if it writes THRESHOLDS[12] as
0; B0 ignores the bit, and a driver that sets unlisted bits turns the
downgrade on in B1. The block has no revision register, so software tells B1
from B0 by the chip's own identification. A write of
THRESHOLDS sets all four fields at once, and a read returns all four, bits
[31:13] reading 0. DRY_DOWNGRADE is written and read through the register
crossing like the other fields, with the same wait states, and a write while
RUNNING behaves as the shared-resources table gives for THRESHOLDS: it takes
effect within two cycles after the core sees it, and which nozzle sees it
first is free. Each nozzle sees one value of the bit for both its table read
and its stored state.

While DRY_DOWNGRADE is set, the selection rule changes for one case. A nozzle
whose advanced meniscus ``m'`` is dry and whose new code ``c`` is 3 is
selected as code 2:

.. list-table::
   :header-rows: 1

   * - Case
     - Table entry
     - New state
   * - DRY_DOWNGRADE set, ``m'`` dry, ``c`` = 3
     - ``16p + 8 + m'``
     - (2, ``m'``, 0)
   * - Every other case
     - ``16p + 4c + m'``
     - (``c``, ``m'``, ``n'``)

``m'`` is dry only where ``p`` is 0 (see Drop codes and nozzle state), so the
downgraded entry is 11 (``p`` = 0, code 2, dry). Examples: a nozzle that was
dry and gets code 3 fires entry 11 and stores code 2, so in the next line it
has ``p`` = 2 and ``m'`` recovering, and with code 3 again reads entry 46
(where B0 would have stored code 3 and the override would give entry 61); a ready nozzle idle for DRY lines or more
turns dry in this line and is downgraded in the same line; a dry nozzle with
code 1 or 2 reads entry 7 or 11 as in B0. The meniscus override of the A1
stepping (``p`` and ``c`` both 3) never meets the downgrade, because it needs
``p`` = 3. A line under STATE_INIT starts every nozzle ready with ``n`` = 0,
so it is never downgraded unless DRY is 0, in which case every nozzle with
code 3 is downgraded. A blank line (``c`` = 0) never is.

D0, the low-power grade
=======================

D0 behaves exactly as B1 at every port, in every cycle, at C0's clock of
137.5 MHz, with C0's ports, pin places and outline. Its one change after
the freeze is ``eco/d0_power.patch``, applied after B1's: clock gates,
through the existing clock gate, on registers that already hold their value
in the cycles that the gates stop (each channel's multiply, scale, offset
and output stages, the streamer's queue entries and output registers,
SELECT_MAX, and the line input's beat and late counts). The reason is D0's
power target: at most 9.7 mW on the testbench's workload at the typical
corner, with idle standard-cell power at most 15% of printing. No register,
register field, reset value or memory access changes, and software written
for B1 (or C0) runs on D0 unchanged.

With ``scan_en`` high every gate is open, as A0's are, so the scan chains
shift through the new branches.

E0, the 2,560-nozzle derivative
===============================

E0 drives one head of 2,560 nozzles at the same 40 kHz, at C0's clock of
137.5 MHz. Its function is D0's with the head's size doubled, built by
``eco/e0_size.patch`` after D0's change. Six memories double in depth: both
line buffers (512 x 16), both state banks and both mask buffers (512 x 64).
The sample memories stay at 256 x 64, since a waveform does not depend on the
head. No port changes, no register or field is added, removed or widened,
and every reset value stays. Software written for D0 runs on E0 once it
sends 160-beat lines and keeps the longer host rules below, which may mean
spacing a waveform's boundaries further apart.

Every rule of this document holds for E0 with the figures of the following
table in place of D0's. Each figure scales with the head. Nothing else
differs at the ports or registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - D0
     - E0
   * - Nozzles
     - 1,280
     - 2,560
   * - Beats in a line (nozzles ``16b`` to ``16b + 15`` in beat ``b``)
     - 80
     - 160
   * - Beats in a plane (blocks 0 up to)
     - 20 (19)
     - 40 (39)
   * - Beats of planes 8, 9 and 0 at a pre-send, a deadline fallback, a
       stop and after a core reset
     - 60
     - 120
   * - End window: the deadline is the edge on which sample
       LINE_PERIOD - W would leave, and a boundary at sample
       LINE_PERIOD - W or later sends no strobe
     - W = 16 (64 cycles)
     - W = 32 (128 cycles)
   * - Selection time, every line, eight lanes (four lanes)
     - 213 (335)
     - 413 (655)
   * - Selection bound, ``6,720 / LANES`` for E0
     - 420 (840)
     - 840 (1,680)
   * - Host keeps boundary 7, or channel 0's end of waveform, before the line
       end by at least
     - 20 DAC periods
     - 35 DAC periods
   * - Host keeps LINE_PERIOD at least
     - 160
     - 320
   * - Host keeps consecutive boundaries 0 to 7 apart by at least, plus the
       cycles with ``mask_ready`` low in that plane
     - 7 DAC periods
     - 12 DAC periods

The end window doubles with the pre-send, from 64 cycles for 60 beats to 128
for 120. The host's margin after boundary 7 holds the pre-send's beats, up to
16 cycles of ``mask_ready`` low and 4 cycles of the streamer's latency: 80
cycles in D0 and 140 (35 DAC periods) in E0. Between two boundaries the
plane that the first one starts must be taken whole before the second one's
strobe: its beats and 8 cycles, 28 cycles in D0 and 48 in E0. A waveform
whose boundaries stand closer than 12 DAC periods plays on E0 with the rest
of those planes dropped (and SEGMENT_SHORT set), so a D0 waveform with
closer boundaries must be spaced out for E0. A line of 40 kHz
(LINE_PERIOD 859, 3,436 cycles) holds the line input (160 beats, at most one
in two cycles, so at least 320 cycles), a selection of 413 cycles and ten
planes of 40 beats (400 cycles), each in its own line slot (see Line
schedule).

Selection takes 320 rows of eight nozzles. With eight lanes every row takes
one cycle and every block of eight rows two more for the transposer's
writes, so a selection takes 320 + 80 + 13 = 413 cycles. With four lanes every
row takes two passes, 640 + 15 = 655 cycles. SELECT_MAX (16 bits), the
late-line count (up to 255) and LINE_PERIOD (10 bits, 859 for 40 kHz) need no
more bits. The sample-to-strobe alignment stays as in Boundaries and strobes:
a boundary sample and its strobe leave on the same edge, five cycles after
the sample read.

The memories' depth is not visible at the ports. Rows 320 to 511 of the state
banks and line buffers, and words 400 to 511 of the mask buffers, are never
addressed.

E1 stepping
===========

E1 is the metal-only respin of E0 and behaves as E0 in everything but two
register fields. Both come from E0's spare cells, so E1 keeps E0's ports,
pins, timing at the ports and host rules.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Description
   * - 0x0004
     - STATUS
     - [15:12] CLAMPED, bit 12 + ``c`` for channel ``c``
     - W1C
     - 0
     - A sample that channel ``c`` played was clamped by its trim. Reset by
       the core reset only.
   * - 0x001C
     - CONFIG
     - [11:8] METAL_REVISION
     - R
     - 1
     - Metal revision of the stepping. A write has no effect.

In E0 and every earlier version both fields read 0, since fields not listed
read zero. Software tells E1 from E0 by METAL_REVISION (1 against 0), and a
later metal respin of E0 may give it another value. LANES and every other
field of CONFIG and STATUS keep their values.

A sample of channel ``c`` is clamped when ``floor(code x GAIN / 2048) +
OFFSET``, with channel ``c``'s TRIM, is below 0 or above 4,095, so that the
channel drives 0 or 4,095 in its place. Bit 12 + ``c`` is set on the edge on
which that sample's output changes on ``dac_sample`` (five cycles after its
read). A read of STATUS sees it from then on, and a read whose core-side
cycle falls on that edge may see either value. These never set a bit:

* a sample whose result is exactly 0 or 4,095, or any value in between;
* a clamp in another channel;
* the output held after a channel's end-of-waveform sample, and the output
  held after a line ends while no sample is read;
* the REST level, which is not trimmed;
* the clearing sequence after a stop or a core reset, which drives REST.

A write of STATUS clears each CLAMPED bit written with 1 on the edge on which
the core takes the write, as for LATE_CODES, whether or not the block is
printing and whatever the channels are doing. A set and a clear of a bit on
the same edge leave it set. A bit written with 0 stays as it is. A core
reset clears all four, and an AHB reset alone does not. The bits are read
and cleared through the register crossing with the same wait states as the
other STATUS bits.

CLAMPED follows the trim that each sample played with, so for a TRIM written
while RUNNING, whether the samples next to the write are judged with the old
trim or the new one is free, as the shared-resources table gives.
