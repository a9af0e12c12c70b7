===========================
ginseng-hdc plan review
===========================

The plan was reviewed before design work by reading it against the
requirements: concrete cases were worked through it step by step, and each
finding below comes with the case that fails. The plan and the specification
(see *ginseng-hdc interface*) were changed as the fix column says. The
"covered by" column names the testbench run (``+test=NAME``) or the flow run
that shows the case.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The streamer sent the next line's planes 8, 9 and 0 from the buffer of
       the line still firing, and could read a buffer that was half written
       (four lanes, last boundary at sample 50, selection running to cycle 330).
     - The pre-send reads the next line's buffer and waits for its selected
       flag. The specification gives the minimum gap from the last boundary to
       the line end and a zero-plane fallback 16 DAC periods before it.
     - ``boundaries``: a last boundary before selection ends, and boundary 7
       at the minimum gap with 16 stall cycles, every latched plane checked.
   * - R2
     - serious
     - With eight lanes a 64-nozzle block arrives every 8 cycles but needs 10
       writes to a single-port mask buffer.
     - Two 640-bit collection registers, and with eight lanes eight rows are
       taken in every ten cycles.
     - ``workload`` against the reference model at eight lanes (and at four
       in a scratch build); FIGURE select_cycles.
   * - R3
     - serious
     - 3,437 cycles is not a whole number of DAC periods, so a free-running
       divider slips against the line start and ``dac_sample`` changes off the
       falling edge in three lines of four.
     - The line period is programmed in DAC periods, and the line-start
       strobe comes from sample 0 through the delay line.
     - ``workload``: every ``dac_sample`` change and every strobe edge checked
       over seven lines.
   * - R4
     - serious
     - Memories written by one unit and read by another sat on one unit's
       clock gate, so a waveform loaded while idle was lost with OKAY.
     - Every SRAM has its own gate, enabled when either user needs it.
     - ``samples``: samples loaded while idle and read back; every run on the
       gate-level netlists in the sign-off gatesim check.
   * - R5
     - minor
     - An AHB sample write on a channel's read cycle displaced the read or was
       dropped.
     - Host accesses take one of the three cycles in four that are not the
       channel's read.
     - ``samples``: memories written and read while printing, every DAC code
       checked.
   * - R6
     - serious
     - A core reset of minimum length let an aborted AHB write land after the
       reset and left the handshake one transfer out of step.
     - No new request until the acknowledge synchronizer reads low; the core
       acts only on a request first seen low; the status and acknowledge
       synchronizers on the ungated ``ahb_hclk``.
     - ``access_reset``: a core reset of minimum length in each cycle of a
       sample write, a register write and a register read, each followed by
       an access in the first cycle after, from a random start state.
   * - R7
     - serious
     - The first line of a sheet fired from a never-selected buffer, line 1
       was always late, and a stop mid-pulse left a DC drive.
     - A priming period, the late-codes bit armed from line 1, zero planes for
       an unselected buffer, and a stop at the line end with zero planes and a
       last strobe before the gates close.
     - ``restart``: start from a random power-up, stop mid-line, restart.
   * - R8
     - serious
     - Line buffers changed hands on the line timer, so one late line or a
       core reset mid-line shifted every later line.
     - Full and free flags, a ``line_last`` port, and a wrongly sized line
       discarded with a status bit.
     - ``lines``: a late line, a short and a long line, and a core reset in
       mid-line, each followed by exact lines.
   * - R9
     - serious
     - The line buffers stood on state bank 1's pin edge; ``A_DOUT[0]`` would
       need about 550 um of unbuffered wire, 98 fF against a 64 fF limit.
     - The line buffers are turned MX and face state bank 1 across one shared
       pin channel.
     - The floorplan check in CI (pin sides, orientation), and the slew and
       capacitance figures of the placed runs.
   * - R10
     - minor
     - A full spare cluster is about 134 um2, so covering every cell within
       80 um with full clusters costs 2.4 to 3.0% of the cell area.
     - Full clusters beside the lanes, streamer and core registers, lean ones
       elsewhere, about 2.3% in all.
     - The spare-cell check on every placed run.

A status bit for a pre-send cut short was proposed and not taken, because that
record is the second A1 metal change. A0 drops the rest of a late plane
silently.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A stop while the last line fires leaves the next line selected, its
       late beats awaited and a mask buffer marked selected. The next sheet's
       first line is then taken as late beats, the pre-send reads stale
       planes, and line 0 reads the older state bank.
     - A stop clears the buffer flags, the late-line count, any partial line
       and both selected flags, and READY tells the host when. The next
       selection reads the state written by the last line that fired.
     - ``restart``: a stop with a line in flight, then a sheet whose first
       line must print exactly from the newest state bank.
   * - S2
     - serious
     - A line of 79 beats was discarded, so the next line was taken as its
       late codes, and every later line printed blank or one line early.
     - A wrongly sized line ends as a full buffer of zero codes and keeps its
       place in the sheet.
     - ``lines``: one short line in mid-sheet, and only that line blank.
   * - S3
     - serious
     - An AHB access in the first cycle after ``ahb_hresetn`` rose was missed
       by address-phase registers still held by the synchronized reset, and
       ended OKAY without effect.
     - The address-phase and ready registers take ``ahb_hresetn`` directly, and
       a captured access waits until the synchronized reset has ended.
     - ``ahb_reset``: an AHB reset cutting writes, and an access in the
       first cycle after it ends.
   * - S4
     - serious
     - A core reset during a line left the latched switches closed while the
       DAC code jumped to its reset value.
     - After every core reset the block sends zero planes and a strobe before
       ``dac_clk`` restarts and before START is taken.
     - ``core_reset``: a core reset mid-line, checking the zero planes and
       the strobe before the first ``dac_clk`` edge, and START ignored until
       READY.

Review of the idle clock gating
===============================

The sequence, capture and access gates changed the clock plan, so the plan's
Gating section was reviewed again against the requirements and the
specification, with the same method. Four findings came back, each tied to an
implementation choice that the plan had left open. Cases found sound:
START in the first cycle after a core reset, stop and restart, a line arriving
while stopped, back-to-back AHB accesses, an access during a core reset, scan
shift and capture, clock insertion with the extra root loads, and the enables'
own timing.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - A host write to SELECT_MAX or a LATE_CODES clear while idle would be
       lost if those registers sat behind the sequence gate, whose enable does
       not include a register write.
     - None needed in the design: SELECT_MAX and the event bits are kept in
       the core registers on the ungated branch. The plan now says so.
     - ``registers``: SELECT_MAX cleared by a write while READY. ``lines``:
       LATE_CODES cleared while running, and set by a late line in mid-sheet
       and cleared while stopped.
   * - G2
     - medium
     - A START pending for up to four cycles, or the clearing after a core
       reset, would find the sequence gate closed at the edge on which the
       sheet state moves, if either were a state outside the enable.
     - None needed in the design: the sheet state moves to priming on the edge
       after START, on which the START term holds the gate open, and the
       clearing after reset is a sheet state inside the enable.
     - ``restart`` and ``core_reset``; ``resets`` with random starts.
   * - G3
     - medium
     - Spare flops took the leaf of the nearest flop, which after the change
       was behind a gate in 96 of 99 cases (run ``route-2``). The sticky status
       bit of a later metal change must be set while printing and cleared
       while idle, which no gated leaf serves.
     - Spare flops hang on the ungated core clock, and the tree builder gives
       each its nearest leaf of that branch.
     - ``clock-insertion`` fails where a spare flop's leaf is behind a gate
       (seen on ``route-2``).
   * - G4
     - low
     - ``line_valid`` now also reaches the capture gate's enable at the die
       centre, about 1.4 mm from its pin, which the specification's rule that
       every input first enters a register next to its pin did not allow.
     - The specification names this one exception and the plan gives its
       budget. The path has about 2 ns of slack by estimate.
     - Sign-off ``slack`` and ``constrained`` on every layout.

Review of the A1 plan
=====================

The plan's A1 stepping section was reviewed against the requirements and the
specification before any A1 work. The fixes below are in the plan and in the
specification's A1 section. The "covered by" column names the test or run
that now covers each: the A1 testbench's directed run ``+test=a1`` (with
every A0 run on the patched RTL), the ECO steps of ``make a1`` and the A1
sign-off run (``eco-1``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The event's ``mask_ready`` term either read a registered copy, one
       cycle late, setting the bit for a last beat taken on the strobe's edge
       and missing one dropped there, or ran from the port to a flop in the
       top strip, against the port rule and budget.
     - The term is the output register's own load enable, and the event is
       registered beside the output registers; only that flop's output
       crosses to the top strip.
     - ``+test=a1``: the last beat taken on the strobe's edge and the edge
       before (bit clear), and held across it by a stall (bit set); the
       event flop beside the output registers in the ECO step; sign-off
       ``sdc``, ``constrained`` and ``slack`` on A1.
   * - E2
     - medium
     - ``strobe`` was not pinned to an edge: read as ``mask_latch`` it sees the
       next plane's reads and sets the bit on every line.
     - The streamer's strobe input, one cycle ahead of ``mask_latch``.
     - ``+test=a1``, and every A0 run on A1, whose STATUS reads now check
       bit 10 against the model: full sheets without stalls leave it clear.
   * - E3
     - medium
     - A read issued in the cycle before the strobe might sit in no listed
       stage, so its beat is dropped unseen.
     - The stages are named: reads to issue, a read issued last cycle, the
       read register and queue, the output register.
     - ``+test=a1``: a tight plane whose first beat is stalled 6 to 13
       cycles, ending complete or 1 to 5 beats short.
   * - E4
     - medium
     - ``p`` and ``c`` taken from the stored state or the raw codes would
       override a line under STATE_INIT or a blank line.
     - Both are taken where they enter the index register, after the
       substitutions.
     - ``+test=a1``: a STATE_INIT line (661 nozzles) and a blank line over
       stored codes of 3 take no override; the override for every stored
       meniscus and all 40 reachable (p, c, m') combinations.
   * - E5
     - medium
     - A constant STATUS[10] read bit could have been removed in synthesis,
       leaving no net to reconnect.
     - A0 keeps a kit tie cell on that net (``u_segment_short_tie``, renamed
       by the layout's tie repair, found in run ``route-4`` on the read
       gate); the clear is an and4 of the STATUS decode, the write strobe and
       the data bit, nets that the clears of bits 8 and 9 use.
     - ``+test=a1`` reads and clears the bit through the AHB; the ECO step
       finds the tie on the STATUS read gate and the clear's nets by query.
   * - E6
     - medium
     - Antenna repair on the rerouted nets would add diodes, new instances
       that fail the XOR.
     - Repair by layer changes only.
     - The ECO step (metal bridges only, no added instance, no antenna
       fault); A1 sign-off ``antenna`` and ``frozen``; ``make
       base-layer-xor``.
   * - E7
     - medium
     - The specification described no A1 behaviour to verify against.
     - A1 section in the specification, with the same-cycle outcomes.
     - The A1 testbench and model, written from it; seen failing on the A0
       RTL and on 13 wrongly built models.
   * - E8
     - low
     - The ``clear_pending`` term was needless: no strobe comes during a
       clearing, and its own strobe follows the last zero beat taken.
     - Dropped.
     - ``+test=a1``: the bit kept over a stop, a pre-send dropped by a stop
       (clear), a core reset with the bit set and stalls in the clearing
       (reads 0 after); the stop and core-reset runs on A1.
   * - E9
     - low
     - The first change uses every lane cluster's and4, nor2b and or2, and
       the streamer was placed in the wrong channel.
     - The second change takes lean clusters' kinds; the streamer stands in
       the east transposer channel.
     - The ECO steps' gate lists: the override takes the eight lanes'
       clusters, SEGMENT_SHORT the streamer's and core registers' full
       clusters and two lean ones.
   * - E10
     - low
     - "A pre-send point does not set the bit" also read as excluding the
       boundary-7 strobe, which latches the cut plane.
     - "A pre-send point that is not a strobe".
     - ``+test=a1``: plane 7 cut by the boundary-7 strobe sets the bit; a
       plane cut by a pre-send point that is not a strobe leaves it
       clear.
   * - E11
     - low
     - The checks left out the scan shift and four-state runs on A1, named
       the raw reset, and put both changes in one ECO step although the first
       waits on the ink's qualification.
     - All own checks run on A1, the reset is the synchronized one, and each
       change is an ECO step of its own.
     - ``make own-checks REV=a1`` (in ``make signoff``); the ECO joins the
       flops' reset pins to the synchronized core reset's nets; one ECO step
       for each change, and ``make a1 A1_CHANGES=segment_short``.

Review of the B0 plan
=====================

The B0 section of the design plan was read against the specification and the
limits of the 165 MHz grade, with the B0 figures of runs ``b0-1`` and ``b0-3``
that the section then held, and cases were worked through it. The plan was
changed as the fix column says; the figures now given are those of run
``b0-6``, B0 as built.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - medium
     - The plan counted the read data and the scan input as the only paths
       into a read register, but the step checked the registers' fan-out
       only; a reset or load enable would lose about 0.25 ns of hold.
     - The read registers have no reset and no enable in the RTL; the clock
       plan step now fails on a read register whose reset is not tied off.
     - Run ``b0-6``: the step passes on 544 registers; sign-off ``slack``
       (scan inputs' hold 0.108 ns at the fast corner).
   * - B2
     - medium
     - Shift-mode hold into the later read registers had no figure.
     - The plan gives the scan inputs' hold and says how the hold repair
       sees the shift paths.
     - Sign-off ``slack``, hold in ``shift`` at the fast corner (0.079 ns
       worst in ``b0-6``); ``make own-checks REV=b0`` shifts every chain
       with the slow corner's delays.
   * - B3
     - medium
     - In ``b0-3`` the register read mux was the worst path (0.112 ns),
       behind a hold delay put on ``sample_addr[0]`` for the sample memories'
       bit masks.
     - Nets that feed memories and logic are split before the tree, so that
       the memories' hold delays stay on their own branch.
     - Run ``b0-6``: 169 nets split; ``reg_rdata`` at 0.492 ns.
   * - B4
     - medium
     - A spare flop on a read registers' leaf would be 0.35 ns late, which a
       later metal change could not mend.
     - Leaves of read registers take no spare flop.
     - ``make b0-spare-leaves`` fails on a spare flop on such a leaf.
   * - B5
     - medium
     - The rule that put spare flops on the ungated branch near ungated
       registers was dropped, and a change such as SEGMENT_SHORT's bit needs
       an always-clocked register.
     - Kept as planned: each spare flop takes its nearest leaf, and a change
       that needs the ungated branch moves its clock pin there in metal. The
       clock-insertion check no longer holds B0 to A0's rule.
     - ``make b0-spare-leaves``; listed as a weakness in *ginseng-hdc
       verification* (2 of 113 spare flops on the ungated branch).
   * - B6
     - low
     - Full clusters were stated only for the lanes; the distance measure was
       not given.
     - The streamer and core registers keep theirs; distances are Euclidean,
       centre to centre; the drop table joins the lanes.
     - The floorplan check in B0's mode (each of 866 cells within 76.8 um of
       a full cluster).
   * - B7
     - medium
     - Idle power and IR drop at 165 MHz were not worked.
     - Both are measured on B0: both powers of the idle ratio scale with the
       clock, and each run simulates at 6.06 ns.
     - ``make own-checks REV=b0`` (idle power); sign-off ``ir`` and
       ``power``.
   * - B8
     - medium
     - The frozen outline could fail the 52% start utilization with a netlist
       synthesized for 6.06 ns.
     - The plan gives B0's cell count and start utilization.
     - The floorplan check: 51.8% in ``b0-6``.
   * - B9
     - low
     - The derate loss was computed with the whole latency, not the latency
       below the last common buffer; the read's hold after the plan was
       overstated.
     - The formula names the uncommon latency; the hold figures are the
       measured ones.
     - Sign-off ``slack``; ``make b0-clock-plan`` and the own insertion check
       (at most 3.0 ns).
   * - B10
     - medium
     - The port budgets count from a mean arrival that the 544 later
       registers move by about 0.04 ns, and B0's tree differs from A0's.
     - Stated; the chip takes B0's arrivals from B0's own timing views.
     - Sign-off ``slack`` and ``clocks``; the hand-off's timing views of B0.
   * - B11
     - low
     - ``line_valid`` into the capture gate had no B0 figure.
     - Given in the plan.
     - Sign-off ``slack``: 1.397 ns into the registers, 1.472 ns at the
       gate's enable in ``b0-6``.
   * - B12
     - medium
     - ``mask_ready`` drives the output registers' load enable, which the
       specification's rule of registered inputs did not allow for.
     - The specification names it with ``line_valid``; the plan gives its
       slack.
     - Sign-off ``slack``: 0.511 ns in ``b0-6``.
   * - B13
     - medium
     - The bound of the crossings and ``core_rst_n`` at 165 MHz was not
       stated.
     - One B0 period, 6.06 ns, in ``constraints/b0_func.sdc``.
     - Sign-off ``constrained`` and ``exceptions``. The synchronizers' MTBF
       at 165 MHz was not computed.
   * - B14
     - low
     - The clock gates' enables had no B0 figures.
     - Given in the plan; sign-off times every gate's enable.
     - Sign-off ``slack`` (gating checks), 0.897 ns worst in ``b0-6``.
   * - B15
     - medium
     - Tie sharing left the span open and could put a functional control pin
       (``A_DLY``) on a tie with test pins.
     - Groups by memory, polarity and bus, at most 8 within 40 um; each
       single control pin keeps its own tie.
     - The floorplan check in B0's mode (no tie net over 8 loads); sign-off
       ``antenna``, ``drc`` and ``lvs``.
   * - B16
     - medium
     - At 165 MHz the line timer's ten bits cannot fire a 40 kHz head; the
       drop-in claim covered pins and outline only.
     - The integration notes give the line rates and which views change;
       the frozen table against A0 holds ports, pins, pin order and outline.
     - Sign-off ``frozen``; the hand-off's abstract comparison with A0.
   * - B17
     - medium
     - The B0 plan named none of its checks.
     - Listed in the plan (Implementation and checks), with a clock-plan
       check on the final layout, and ``make b0`` always applies both
       changes.
     - ``make signoff``: B0's sign-off run, proofs and own checks.
   * - B18
     - note
     - The divider and ``dac_clk`` forwarding hold at 165 MHz.
     - The plan states that the multicycle pair and the shift definition
       carry over.
     - Sign-off ``slack`` and ``exceptions``.

Review of the B1 plan
=====================

The B1 section of the design plan was read against the B1 stepping of the
specification alone, without the RTL, the testbench or the scripts, and cases
were worked through it on paper: scan shift and capture, core and AHB resets
around a THRESHOLDS access, writes while RUNNING, STATE_INIT, blank and late
lines, the A1 override, the read path, the flop's clock, the fan-out's
timing and the gate counts. The plan then held the first form of the lanes'
gates and no timing figures. Findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The bit's flop runs on the ungated clock. If its load select were a
       decode of the crossing's held address and direction alone, which the
       core reset does not clear, a THRESHOLDS write followed by a core reset
       would load the bit again on the first edge after the reset.
     - The select is the THRESHOLDS write with ``reg_access``, the
       crossing's one-cycle access pulse, which the core reset clears and
       which rises only for a request first seen after it; the plan says so,
       and the patched RTL uses the same enable.
     - The proof of B1's netlist against the patched RTL; the ``b1`` run's
       core reset after a write with bit 12 set, read back in the first
       cycle and with no write in between; the four-state reset check.
   * - C2
     - high
     - 4 + 27 = 31 spare cells, over the limit of 30 if B1 counts as one
       change.
     - Two changes, each its own ECO step with its own count: the bit (4)
       and the lanes (27), as A1's two are.
     - The steps fail at 30 or more (``build/b1/*/changes.txt``).
   * - C3
     - medium
     - If the write-back register had a load enable and the gates sat after
       the load muxes, a nozzle held in a pause would change its code when
       the bit rises.
     - The write-back register has no enable, and the index's gate sits on
       its load mux's data input, so a held nozzle keeps its code; the plan
       says where each gate goes.
     - The ECO step's check that the two loads of ``c[0]`` are the
       write-back's D and the load mux's data input; the proof against the
       RTL; the ``b1`` run's set and clear while RUNNING.
   * - C4
     - medium
     - No timing figures; one and4 and nor2b for both loads was thin by
       estimate (the first build missed by 0.045 ns in lane 3).
     - A gate beside each load, nor2b preferred over mux2, the index's load
       first; the plan's timing budget gives the figures of run ``b1-3``.
     - Sign-off ``slack`` on B1; ``make b1-timing``.
   * - C5
     - medium
     - B0's specification lets software write 1 to unlisted bits, so a B0
       driver could turn the downgrade on in B1 unknowingly.
     - The specification's B1 section says that B0's behaviour on B1 needs
       bit 12 written as 0, and how software tells B1 from B0.
     - The specification (B1 stepping); the integration notes.
   * - C6
     - medium
     - No checks listed for B1, and none that B1 with the bit clear is B0.
     - Listed in the plan (Implementation and checks), with a proof that
       B1's RTL with the bit held at 0 equals B0's RTL.
     - ``make b1-clear-equiv``; ``make signoff``.
   * - C7
     - low
     - A partial decode of 0x000C would let TRIM3, TABLE3 or sample words
       with bit 12 set write the bit.
     - The decodes are exact (register space and index 3), found by their
       function over all values of the crossing's registers.
     - The ECO step's function search; the proof; the ``registers`` and
       ``b1`` runs, which write those addresses.
   * - C8
     - low
     - One write that changes DRY and the bit could reach a nozzle half
       applied.
     - Holds: both load on the same edge, the bit on the ungated clock and
       DRY behind the configuration gate, which runs in that cycle.
     - The ``b1`` run's writes while RUNNING.
   * - C9
     - low
     - After a downgrade the next line reads entry 46 (``p`` = 2), not the
       override's 61; the specification's example stopped short of it.
     - The example now gives entry 46.
     - The ``b1`` run, through the model.
   * - C10
     - low
     - The plan's branch and lane names did not match the Gating section
       and the layout, and the register map did not point to bit 12.
     - The configuration gate is named with its enable, the lanes by
       number and place, and the register map lists bit 12 as reserved for
       B1.
     - This review.

Cases that held as the plan stood: the selection rule in every listed case,
the gate logic, the flop's choice and clock, the two-cycle rule, read-back
and wait states, AHB reset and a core reset during an access, scan shift and
capture (the flop keeps its chain place and its functional load is muxed
away in shift), hold on the changed paths, and the base-layer claims. Not
worked through in the review: the real net polarities of the layout, wire
lengths, antenna, IR drop, power and MTBF; the layout's figures stand in the
run record.

Review of the C0 plan
=====================

The C0 section of the design plan was read against the requirements and the
interface specification alone, with the memories' and the technology's LEF
views for sizes and pitches, and its budgets were recomputed on paper from
the plan's own figures: outline, each channel's cells and tracks, the pins on
each edge, the drop table's fan-out, the mask stream, the vertical buses
past the memory rows, IR drop and the spare plan. The RTL, scripts and
layouts were not read. Findings, and the run or check that covers each
(runs ``c0-1`` and ``c0-2`` in the run records):

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - The centre column offers about 145,000 um2 of placeable room outside
       its halos and mouths, against 193,814 um2 that A0's column and top
       strip held, and the plan gave no budget for the cells that must move.
       Were they to land in the selection channel, it would go from 43.8% to
       between 63% and 82%.
     - The plan now gives each region's cells and tracks in C0, measured.
       At ``c0-2``'s global route the column holds 98,478 um2 (43.8%), the
       selection channel 147,574 um2 (49.5%) with 69.7% of its horizontal
       tracks (A0: 80.3%), and the transposer channel takes the rest,
       212,878 um2 (48.5%) at 33.0% of its tracks.
     - ``flow/c0/channel_demand.py`` on ``c0-2``; the flow stops on any
       overflow at global route; sign-off's timing.
   * - D2
     - medium
     - The top strip's units (16,798 um2) do not fit under the north pins
       between the north memories' halos (13,265 um2).
     - They need not stand there: the placer puts the core registers by
       their loads, in the middle of the column (the centre of their
       registers at 889, 561 um in ``c0-2``), and the AHB slave and
       crossing near the pins. The plan says so.
     - Sign-off's timing in ``func`` at every corner, ports included.
   * - D3
     - medium
     - The vertical tracks past the middle memory row were 92.6% used by
       A0's worst 591, with no pass line and no fallback.
     - The flow fails on any overflow at global route. ``c0-2`` puts 455
       net-layers across the column's worst cut (71.3% of 638), since
       the narrower column no longer draws routes that can take the
       channels. The plan names the fallback (the same area at 1.6:1).
     - ``flow/c0/channel_demand.py`` on ``c0-2``; the global route's
       overflow gate.
   * - D4
     - none
     - Outline: 63.07% at 1.498:1, die 2,133,861 um2, 16,139 um2 under the
       goal, 17.6% below A0.
     -
     - The floorplan check (start utilization, aspect, die area).
   * - D5
     - low
     - The outline was derived on every run at 63.2%, and rounding can put
       a later netlist below 63%.
     - The outline is frozen in C0's layout settings; the script still
       derives and prints it.
     - The floorplan check.
   * - D6
     - low
     - The plan kept "every limit of A0" but started at 63.2%, not 52%.
     - The plan says that the die goal replaces A0's starting utilization
       and why.
     - This review.
   * - D7
     - none
     - 112 north pins at 1.44 um span 159.8 um, inside the column.
     -
     - The floorplan check (pin sides and order), the hand-off's port
       comparison with A0.
   * - D8
     - none
     - 49 DAC pins at 3.36 um span 161.3 um under the column.
     -
     - As D7.
   * - D9
     - none
     - 35 line-input pins at 2.52 um span 85.7 um beside the line buffers
       and the pin channel.
     -
     - As D7.
   * - D10
     - none
     - 71 mask-stream pins at 4.2 um span 294 um inside the transposer
       channel, which keeps A0's height.
     -
     - As D7; sign-off's timing of the mask outputs.
   * - D11
     - none
     - The drop table band holds 640 flops at about half its rows, and
       each entry reaches eight lanes over at most about 340 um.
     -
     - The placement's fence (``flow/c0/macros.tcl``); sign-off's timing.
   * - D12
     - none
     - IR: each TopMetal1 strap carries 1.10 times A0's current over 0.91
       times its length, so its drop is A0's; the rails' share grows with
       the cells' density, to an estimated 0.064 to 0.077% against 3%.
     -
     - Sign-off's IR run.
   * - D13
     - medium
     - A spare flop on its nearest leaf with room can lie far from that
       leaf: B0 left eleven beyond 80 um, the farthest 304 um, and C0
       repeats the rule.
     - Not fixed. C0's farthest is 219.5 um (an ungated lane flop whose
       leaf also serves other ungated sinks). A metal change that takes
       such a flop gets a clock wire that the tree balanced as one of its
       sinks, but a long one. Listed among C0's limitations.
     - The spare-leaf check of ``make own-checks REV=c0``, which prints
       each spare flop's leaf and distance.
   * - D14
     - low
     - Only B1's bit needed an ungated flop beside the core registers; a
       lane flop on the ungated clock needs a hold mux, and eight lone
       ungated leaves add clock power in idle.
     - Kept as planned: the lane's full cluster serves a change like B1's
       in either case, and its flop runs in every state. The idle cost is
       measured.
     - The idle-power check of ``make own-checks REV=c0``.
   * - D15
     - low
     - B0's cluster count carried over gives about 2.6% of cell area, not
       about 2%.
     - The clusters are fitted to C0's own bands: 101 clusters (42
       full), 11,634 um2, 2.20% of the cell area in ``c0-2``.
     - The floorplan check's note.
   * - D16
     - low
     - The centre column is 191.68 um by the outline, not 191.4.
     - The plan gives both: the east column stands on the site grid,
       0.32 um inside the core's east edge, so 191.36 um lie between the
       placed memories.
     - The floorplan check (memories flush or 14 um from the core edge).

Review of the D0 plan
=====================

The D0 section of the design plan was read against the interface
specification alone, with the plan's earlier sections (Clocks, Timing
budgets, Spare cells, B0, B1 and C0) as background, on the points that D0
adds: the gate enables against the port timing and the sample-to-strobe
alignment, clock-gating setup and hold at both corners, scan through the new
gates, the idle budget and the spare plan. The RTL, scripts and run results
were not read. Findings, and the run or check that covers each (runs
``d0-1`` to ``d0-4`` in the run records):

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - A setup margin on the repairs was offered as the cure for hold cells
       on a stem that a setup path shares (run ``d0-1``, +0.235 ns), without
       B0's isolation of the memories' loads and without a measured
       difference between the flow and sign-off.
     - The repairs after the tree run with a setup margin of 0.45 ns,
       which their hold repair also keeps. B0's isolation step was not
       carried into D0, so the cause stays: ``d0-4``'s worst path is the
       same host read through two delay cells (1.0 ns) on the shared stem.
       Sign-off read +0.978 ns (``d0-3``) and +0.770 ns (``d0-4``).
     - Sign-off's slack check of ``d0-4`` (func and shift, three corners).
   * - P2
     - high
     - The claim that each gate stops only edges at which its registers
       hold was not shown for the streamer's output gate (``flush`` not
       defined) and the channel's output gate (``dac_code`` also loads the
       REST level). A missed edge would misalign ``mask_plane`` or move a
       DAC code off the edge at which ``dac_clk`` falls.
     - The plan defines ``flush`` and names the REST loads, which happen
       only on ``output_load`` edges. D0's synthesized netlist is proved
       equal to B1's RTL with every library clock gate read as the enable
       of its registers, each start state of D0 matched by one of B1's, so
       every register of B1's loads on the same edges with the same values
       in D0. The
       directed runs proposed were not added; the proof covers every input
       sequence.
     - ``make d0-equiv-b1`` (exit 0, 7 s); B1's bench on D0's RTL and on
       its synthesized and final netlists (sign-off's bench and gatesim).
   * - P3
     - medium
     - The port budgets were not rechecked with ``mask_data``,
       ``mask_plane`` and ``dac_code`` behind two gates, and nothing showed
       that no gate enable reads a port.
     - The plan lists every enable's source; none reads a port. A
       per-port table against C0 was not made.
     - Sign-off's slack, sdc and clocks checks on ``d0-4`` (port budgets
       from the tree's mean arrival, insertion 1.520 ns of 3.0).
   * - P4
     - medium
     - The plan left the gates' place unclear, reported no gating checks,
       and said that every enable came from the gate's own unit, which the
       counts' and SELECT_MAX's enables do not.
     - The plan now says that every gate stands in the root row at the die
       centre and which enables come from other units, with their
       distance.
     - Sign-off's slack check, which includes clock-gating setup and hold,
       in func and shift at the slow, typical and fast corners; 0 overflow
       at ``d0-4``'s global routes.
   * - P5
     - medium
     - Nothing showed that ``scan_en`` reaches the new gates' test
       enables; with the core reset in several enables, a shift run could
       pass with a test enable tied off. Capture was not checked.
     - The floorplan check now follows ``scan_en`` to every clock gate's
       test enable (43 of 43 in ``d0-4``; it fails a copy with one gate's
       test enable on a tie). Capture through the new branches is not
       simulated.
     - ``make layout-check`` and ``make own-checks REV=d0`` (scan shift of
       all eight chains); sign-off's shift-mode timing.
   * - P6
     - high
     - The idle estimate of 13.6% rested on two savings that no run had
       measured, and without them came to about 15.1%.
     - Measured: 1.266 of 9.655 mW, 13.11%, in ``d0-4``.
     - The idle-power check of ``make own-checks REV=d0``.
   * - P7
     - medium
     - The nearest-leaf rule can put spare flops on the stage branches,
       which open one edge in four or less, and the plan held the reach of
       a gate or a flop, not of both.
     - 19 of 101 spare flops are on such leaves. Keeping them off sent one
       flop 408 um to a leaf with room, so the rule stays, and those flops
       serve changes in their own stage. At placement every cell is within
       76.4 um of a spare gate or flop and 89.5 um of a spare flop (C0
       89.6 um); the second is not fixed and is listed among D0's
       limitations. A layout whose clusters were added until both held
       needed 154 clusters, 3.17% of the cell area, and was dropped.
     - The spare-leaf check; the run record's spare figures.
   * - P8
     - low
     - The full-load estimates were set against the whole workload's goal,
       ``d0-1``'s ``power_mw`` was not given, the share of gated leaves was
       put at a third, and the plan spoke of six stage gates a unit.
     - Corrected: about a fifth of the leaves, four gates a channel and
       five in the streamer; the run record gives ``power_mw`` and full
       load apart for each run.
     - The run record.
   * - P9
     - low
     - The reset term of the enables was not named, and the raw reset
       pin on a gate's enable would be an untimed path.
     - It is the synchronized core reset (``core_in_reset``, or the
       synchronized reset inside the core registers and line input).
     - The four-state reset check of ``make own-checks REV=d0``; sign-off's
       constrained check.
   * - P10
     - low
     - The interface records changes after the freeze, and D0's was not
       recorded there.
     - The interface specification has a D0 section.
     - This review.

Review of the E0 plan
=====================

The E0 section of the design plan was read against the requirements and the
interface specification alone, with the plan's earlier sections (Line
schedule, B0's clock plan at the memories, C0's outline) as background, on
the points that E0 adds: the line budget at 40 kHz, the sample-to-strobe
alignment with 40-beat planes, the 512-word memories' timing, channel
capacity, the outline arithmetic and the spare plan. The figures were
recomputed from the kit's Liberty and LEF; the RTL, scripts and run results
were not read. Findings, and the run or check that covers each (runs
``e0-1`` to ``e0-5`` in the run records):

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Nothing bounded how close two boundaries may stand, and E0 doubles
       what a plane needs. A waveform legal on D0 with boundaries every 8 DAC
       periods (32 cycles) would give planes 1 to 7 about 29 of their 40
       beats on E0, dropping nozzles 1,856 to 2,559 in every line, against
       the claim that D0's software runs on E0.
     - The interface's E0 table gives the host rule for both: consecutive
       boundaries at least 7 DAC periods apart in D0 (20 beats and 8 cycles)
       and 12 in E0 (40 beats and 8 cycles), plus the cycles with
       ``mask_ready`` low, and says that a D0 waveform with closer
       boundaries must be spaced out for E0. The plan says the same.
     - The bench's A1 test puts two boundaries exactly 12 DAC periods
       apart and stalls that plane's first beat for 6 to 13 cycles, so that
       it completes or comes short beat by beat (SEGMENT_SHORT checked each
       time); every other E0 waveform of the bench keeps the rule.
   * - E2
     - medium
     - The locked selection goals scale with the head (1,680 cycles, 6,720
       cycles times lanes), though E0 meets the unscaled 420 with eight
       lanes; a regression to 826 cycles would still pass them.
     - The goals are E0's locked limits, so they stay; the plan gives
       both bounds, and the bench holds the selection to exactly 413 cycles
       with eight lanes and 655 with four (``SELECT_CYCLES_EIGHT`` and
       ``_FOUR``), so a longer selection fails it. The minimum LINE_PERIOD
       of 320 is stated as chosen (279 would do).
     - The bench's exact selection-time check on E0's RTL and netlists.
   * - E3
     - medium
     - The plan put the spares at about 3% of the cell area from a
       hexagonal bound and D0's stand-in. A greedy cover of E0's own cell
       regions at 77 um needs about 210 clusters, some 4.4%, more than twice
       the specification's "about 2%".
     - The plan gives E0's own count and share, and states the share as a
       miss of "about 2%" with its reason: at 52% start utilization the
       reach, not the cell count, sets the number of clusters. A lattice
       cover, shrunk place by place, took E0 from the greedy cover's 215
       clusters (4.17%, run ``e0-4``) to 162 (3.24%, ``e0-5``).
     - The floorplan check's spare-area note on E0's placement.
   * - E4
     - medium
     - Clusters added by the last pass seemed to get no leaf and no chain,
       since the plan put the pass "after the repairs" and the leaf step
       "after the tree"; its trigger "a spare of some kind" also read as
       any kind.
     - The pass runs at placement, after the placement's repairs and before
       the tree; each new flop is spliced into the chain beside it, and the
       leaf step after the tree covers every spare flop. The trigger counts
       each kind alone. The plan now says so.
     - The floorplan check (every flop in a chain, 8 chains) and the
       spare-leaf check on the final layout.
   * - E5
     - low
     - The cover counts 77 um from each cluster's place, but a cluster's
       cells stand up to 3.97 um from it, so a cell could lie 80.97 um from
       a mux or flop.
     - The floorplan check measures every cell to every spare as placed
       and fails E0 above 80 um, so such a layout cannot pass.
     - The floorplan check's three reaches on E0's placement.
   * - E6
     - low
     - B0's clock-plan check accepts a lateness of 0.7 +/- 0.15 ns, and at
       0.55 ns the worst read would keep only about 0.27 ns of the 0.3 ns
       margin.
     - E0's run of the check holds the lateness between 0.6 and 0.85 ns,
       which keeps about 0.31 ns at the lower edge; the tree built 0.74 to
       0.84 ns in ``e0-5``, where sign-off read +0.585 ns.
     - ``make e0-clock-plan`` and sign-off's slack check.
   * - E7
     - low
     - The memory setups were read from the rise tables only; the fall
       tables give larger figures (address -0.596, data -0.767 and -0.512,
       enable 0.446 ns).
     - The plan quotes the larger of rise and fall. The conclusion holds.
     - Sign-off's slack check into the memories.

The review also recomputed, and found as the plan gives them: the read
access and its derate (6.791 ns for the 512x64 macro), the reads' miss
without the clock plan and +0.41 ns with it, the next stage's 2.5 ns, the
line budget (320, 413, 655 and 400 cycles of 3,436), the late-boundary
case with a stall (140 cycles, as D0's 80), the outline (4,432 sites by 376
rows, 51.9%), the column heights and the channels' tracks against C0's
routes.

Review of the E1 plan
=====================

The E1 section of the design plan was read against the requirements and the
interface specification alone. The cases were worked by hand at gate level
and cycle by cycle: a clamp in each channel at both limits, a clear while the
channels' stage is stopped, a clear and a set in one cycle, writes while
RUNNING, each reset alone and in mid-traffic, scan shift through the new
flop, and the plan's budgets and cell counts. The RTL, scripts and run
results were not read. The plan then narrowed CLAMPED to one bit for all
four channels in 25 cells. Findings, and the run or check that covers each
(runs ``e1-1`` to ``e1-3`` in the run records):

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - The plan narrowed CLAMPED to one bit because four would take at
       least 32 cells. The sum runs from -2,048 to 10,235 in 15 bits, so a
       negative sum (0x7800 to 0x7FFF) has bits 13 and 12 set, and
       ``s13 | s12`` alone is the clamp: -2,048, -1, 4,096 and 10,235 set
       it, 0 and 4,095 do not. Without bit 14 each channel's event takes two
       gates, and four bits fit under 30.
     - The event is ``output_load & offset_token & (s13 | s12)`` in the RTL,
       with an assertion that bit 14 comes with bits 13 and 12, and CLAMPED
       is STATUS[15:12], one bit per channel, in 28 cells (run ``e1-3``).
       The interface and the plan give four bits.
     - The bench's ``e1`` run (a clamp at each limit in each channel, sums
       of exactly 0 and 4,095), the assertion in every run on the RTL, and
       the proof of E1's netlist against the patched RTL.
   * - M2
     - high
     - After E1 the nearest free mux is over 80 um from some cells (116 um
       with one bit, 148 um with four), against E0's reach of each kind.
       Three of the four METAL_REVISION muxes select a tie low, where E0
       already loads 0.
     - None in the design: the specification asks for each revision bit
       from a gate of its own with a tie, so that a later respin sets any
       value by ties, and a mux2 is the only spare kind that does it in one
       gate; the read of each CLAMPED bit needs one more. The reaches after
       E1 are measured and listed plainly as misses of E0's reading, as are
       the flops' and the full clusters'.
     - ``make e1-free-reach`` (mux 147.7 um, flop 127.6 um, full cluster
       252.1 um over the lanes; gates 75.9 um).
   * - M3
     - medium
     - The guard against a clamped sum setting a bit again looks at the
       channels' shared branch only. If a channel's token were held by its
       stage's own gate while another channel kept the branch running, the
       event would repeat at every output load after a clear.
     - The tokens are registers of the channels' branch, not of the stages'
       gates; the plan now says so. The RTL asserts at every event that the
       branch runs on the next edge.
     - ``clamp_event_single`` in every RTL run of the bench; the ``e1``
       run's clear after a clamp with the channels idle and with one channel
       ended while another plays.
   * - M4
     - low
     - The plan's split of the 25 cells by region did not match its gate
       list (14 in the channels, not 11), and the flop reach was given as
       both 77.0 and 77.1 um.
     - The plan was rewritten for the four-bit build with its own split
       (7 in the channels, 4 flops, 12 near the flops, 5 at the read).
     - The step's record of each spare taken.
   * - M5
     - low
     - The read decodes named only ``reg_addr[3:0]``. If the register read
       did not hold ``reg_addr[13:4]`` at 0, reads of TABLE1, TABLE7,
       0x005C or the sample words would return the new bits.
     - The plan states the decode: the register read is
       ``reg_access & ~reg_write`` with ``reg_addr[13:4]`` = 0, found by its
       function over all fourteen address bits.
     - The proof of E1's netlist against the RTL, whose decode is full; the
       bench's ``registers`` and ``e1`` runs read the table and samples.
   * - M6
     - low
     - The timing text's budget did not match its records (an event path
       takes about 4 ns; a revision read lost up to 0.68 ns, not 0.5), hold
       was said to gain on every path though the read mux's select is
       faster, and the flop's reset pin had no figure.
     - The plan quotes the records' figures, states the small hold loss
       on the read paths, and leaves recovery and removal of the new reset
       pins to sign-off's slack check.
     - ``make e1-timing``; sign-off's slack and electrical checks on E1.
   * - M7
     - low
     - The interface spoke of "the 30 that a metal change may take", while
       E1 takes 31 cells in its two steps.
     - The limit holds for each change, and the plan says so; E1's steps
       take 28 and 6.
     - Each step's cell count, which fails at 30.

Found sound in the review: the clamp at both limits and the edges, the
sticky logic (a clear alone clears, a set and a clear on one edge leave the
bit set, a write with the bit clear changes nothing), the set on the edge of
the sample's output, REST and the clearing sequence never setting it, a
clear while the channels are stopped (the flop is on the ungated clock and
the clear comes from the access pulse), a core reset clearing the bit and an
access held over it never clearing it, an AHB reset alone leaving it, scan
shift (the new logic feeds only the flop's functional input, and the chain
order is kept), the choice of an ungated flop over a gated one with its
clock pin moved, the clock slew and insertion of the flop that stands far
from its leaf, idle power (the flops were on ungated leaves before), and the
masked proof with its failing case.
