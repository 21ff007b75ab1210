Channel-mask ECO
================

Release 1.2 adds the channel mask (see the specification, Channel mask and
Channel-mask ECO) to release 1.1's routed chip. Runs 39 to 44 built the ECO on
the final database of run 38, release 1.1, from
``/var/cache``-style build folders outside the checkout, each with ``make
mask-eco ECO_START=<run 38's build>``. Runs 42 and 43 stopped after placement
(``ECO_PLACE_ONLY=1``) to judge the clock of the new flops there.

Sizing
------

The patched RTL, synthesized in full by the flow's own script, has 128 more
flops than release 1.1 (all ``u_core.tdc_mask[n]``) and eight more clock
gates, and 46,410 cells against 46,532, since ABC maps the whole design
afresh. That netlist is sign-off's reference, but the ECO does not copy it:
the cones of the SPI read-data flops hold the whole register read
multiplexer. The patch that the ECO adds, ``eco/mask_patch.sv`` mapped for
area, has 608 cells: 128 flops, 8 gates and 472 gates of logic, 117 cells for
each port and 139 for the SPI slave and register file.

Release 1.1's placer put each receiver's FIFO and gates, the SPI slave and the
register file within about 600 um of the die centre (groups of frozen pins of
the patch: SPI at 1,350/738 um, ports 0 to 3 at 1,093/941, 1,342/1,074,
1,226/913 and 1,329/865 um), so the patch is placed by its frozen pins and no
part of it runs across the core.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - ``clk_bunch`` insertion / skew (ns)
     - Setup / hold WNS (ns)
     - Result
   * - 39
     - first build: flops spread by their nets, gates below the always-open
       gate, leaf buffers at the middle of their flops
     - 749
     - 3.245 / 1.114
     - 0.143 / -0.488 (slow)
     - ``equiv``: 16 SPI read-data registers differ; 11 nets over a fanout
       of 8, 101 slew misses
   * - 40
     - frozen loads handed to the new buffers; hold repair on changed nets
     - 824
     - 3.312 / 1.176
     - 0.143 / 0.026
     - clock far over the skew limit; 181 fanout buffers
   * - 41
     - chip select as the netlist holds it; even split of loads
     - 780
     - 3.132 / 1.000
     - 0.143 / 0.049
     - ``equiv`` and ``frozen`` pass; clock over the limit
   * - 42
     - placement only: two gates per half without leaf buffers, gates and
       flops started at the always-open gate, then in free 40 um bins, then
       on the always-open gate's clock beside it
     - 
     - 3.044 / 0.946, 3.192 / 1.094, 2.692 / 0.595
     - 
     - flops scattered over 150 to 240 um
   * - 43
     - placement only: gates beside the always-open gate, flops in the free
       sites nearest the gate, one gate per half with two leaf buffers beside
       it
     - 
     - 2.539 / 0.442
     - 0.14 / 0.05 (estimate)
     - kept
   * - 44
     - the kept placement, routed
     - @ADDED@
     - @CLOCK44@
     - @TIMING44@
     - @RESULT44@

Run 39's ``equiv`` failure came from the chip select. The kit's flops have no
set, so synthesis keeps a register whose reset value is 1 inverted, and the
register named ``u_core.u_spi.cs_n$_DFF_PN1_`` holds 1 while the SPI slave is
selected. The patch had taken it as ``cs_n``, so its read edge never met the
frozen one. An evaluation of both netlists from one random register state
(release 1.1's read-data D held ``data_out[7]``, a shift, where the patch saw
a read edge) showed it, and the patch now reads the register as ``selected``.

The new flops' clock decided the placement. Release 1.1's ``clk_bunch`` sinks
arrive from 2.097 to 2.517 ns at the slow corner, so a new sink must arrive by
about 2.70 ns. The always-open gate of each receiver sits behind four delay
cells of release 1.1's skew balancing and its output arrives at 2.21 to
2.31 ns, which leaves 0.4 to 0.5 ns for a new gate, a leaf buffer and their
wires. The rows round the gates are full, so flops started at a gate were
scattered over 150 um and more by the detailed placer, and a gate below the
always-open gate drove them in 0.55 to 0.80 ns. Run 43 takes the clock beside
the always-open gate (its ``sg13g2_buf_4``, at 2.07 to 2.13 ns), puts each new
gate in the free sites next to it and the two leaf buffers next to the gate,
and lets each buffer drive its eight flops in the nearest free sites: 2.539 ns
at placement.

@RELEASE@
