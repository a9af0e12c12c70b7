=========================
ginseng-hdc integration
=========================

ginseng-hdc is hardened as one flat block, ``ginseng_hdc``, with its ten SRAMs
inside. This note gives chip integration what it needs to place, connect,
time and bring up the block. Port functions and registers are in *ginseng-hdc
interface*, and the floorplan and budgets in *ginseng-hdc design plan*.

Views
=====

``make handoff`` writes the views from the signed-off database into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - ``ginseng_hdc.gds``
     - Layout, with the kit's cells and SRAMs merged in
   * - ``ginseng_hdc.lef``
     - Abstract for the chip floorplan
   * - ``ginseng_hdc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views, one written per session and corner. ``dac_clk`` and
       ``dac_sample`` have arcs from ``core_clk``; the chip's constraints
       declare ``dac_clk`` at the block's pin as ``func.sdc`` does
   * - ``ginseng_hdc.v``
     - Final netlist, scan stitched
   * - ``ginseng_hdc_slow.spef``, ``_fast.spef``
     - Parasitics at each corner
   * - ``func.sdc``, ``shift.sdc``
     - Constraints by mode

Supplies and grid
=================

The block's supply pins are TopMetal1 straps, ``VDD`` and ``VSS``. TopMetal2 is
free over the whole block for the chip grid, which must drop onto every
TopMetal1 strap. The block's own static drop is held to its share of the 3%
rail budget; the chip's share is the rest.

Clocks and resets
=================

``core_clk`` (137.5 MHz) and ``ahb_hclk`` (50 MHz) are asynchronous. Drive each
from a buffer no weaker than sg13g2_buf_8. ``dac_clk`` leaves the block as a
forwarded clock with ``dac_sample``; route the two as a group to the DACs,
which capture on the rising edge of ``dac_clk``.

``core_rst_n`` and ``ahb_hresetn`` are active low, each at least 80 ns long.
``ahb_hresetn`` must be released synchronously to ``ahb_hclk``, as the fabric's
own reset is, because the block's address-phase registers take it directly.

Port timing
===========

Budgets are given outside the block, from the mean clock arrival at the
block's port registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - ``line_*``
     - west
     - 2.6 ns in and out
   * - ``mask_*``
     - east
     - 3.3 ns in and out
   * - ``dac_sample``
     - south
     - 3.6 ns against ``dac_clk`` at the pin
   * - ``ahb_*``
     - north
     - 10 ns in and out
   * - ``scan_*``, ``test_mode``
     - north
     - 25% of the core period in ``func``, 10 ns in ``shift``

Bring-up
========

1. Release both resets. Wait until STATUS.READY reads 1, which follows the
   clearing strobe on the mask stream.
2. Load TRIM0 to TRIM3, REST, THRESHOLDS, LINE_PERIOD and the 64 table
   entries, and write the waveforms into SAMPLES0 to SAMPLES3.
3. Write CTRL.STATE_INIT once after power-up, because the state banks are not
   cleared.
4. Send lines 0 and 1 of the sheet on the line input, then write CTRL.START.
   Send line k+2 while line k fires.
5. Write CTRL.STOP during the sheet's last line. Wait for READY before sending
   the next sheet.

Test
====

``test_mode`` high bypasses the reset synchronizers and ``scan_en`` high
opens every clock gate and shifts the eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]`` at 25 MHz. Chain 7 holds the ``ahb_hclk`` flops, the others
the ``core_clk`` flops. Both must be low in functional use.
