Electrical limits
=================

The whole sign-off run on run 17 found capacitance over the limit on seven pins at the slow
corner: six data nets up to 331 fF against their drivers' 300 fF (``_57332_/X`` the worst),
and the pad of ``tdo`` at 10.25 pF against 10 pF. Slew and fanout passed.

Data nets
---------

The ECO buffered only the drivers that missed the slew limit on the extracted wires, and
left the six capacitance misses, whose slews were still inside the limit. The ECO now
collects slew and capacitance misses together and puts a ``sg13g2_buf_8`` beside each
driver, a second time after the timing repair, which resizes by estimate. It also repairs
against the 1.2 ns transition of the earlier stages, where it used the library's limits.

On run 19 the ECO buffered 35 drivers and 50 macro input pins before the timing repair and
35 drivers after it. The whole sign-off run found one data net over its limit, against six
on run 17, and three new slew misses at BIST inputs of pairing memory 1::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_tdo/pad 1.025e+04 fF (at most 1e+04),
         wire30284/X 332.8 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_pair1.u_ram.u_macro/B_BIST_ADDR[1]
         1.641 ns (at most 0.5952), u_core.u_pair1.u_ram.u_macro/A_BIST_MEN 1.624 ns (at most 0.5952)

.. list-table::
   :header-rows: 1

   * - Miss at slow
     - Run 17
     - Run 19
   * - data nets over 300 fF
     - 6, up to 331 fF
     - 1, 332.8 fF
   * - slew over the limit
     - none
     - 3 macro BIST inputs, up to 1.64 ns against 0.595 ns
   * - ``tdo`` pad
     - 10.25 pF
     - 10.25 pF

Pairing memory 1's pins face north, into the pairing logic, but the drivers of some of its
BIST inputs were placed south of it (one BIST address net had its driver at y = 567 um and
the pin at y = 745 um, with the memory between them), so these nets run round the memory's
end, 700 um away. The ECO puts a buffer beside each missing macro
pin, but these three nets still miss behind it, and the placement of the collar is the cause
to fix. The same nets also broke the incremental global router (GRT-0183) at the global
route of run 19.

Run 21
------

The ECO now gives each macro input whose driver sits on the far side of its macro an
``sg13g2_buf_8`` beside the driver, for the route round the macro's end, and an
``sg13g2_buf_4`` beside the pin. The first round found 104 such inputs, most of them BIST
inputs of the two pairing memories, whose pins face north while their collars were placed
to the south. Its repair also keeps 20 % margins on slew and capacitance, since the nets
that it changes are timed by estimate until they are routed, and a second round repairs on
the routes and extraction of the first.

The whole sign-off run on run 21 found ``tdo`` as the only pin over a limit, in every
mode and corner::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.025e+04 fF (at most 1e+04)

.. list-table::
   :header-rows: 1

   * - Miss at slow
     - Run 19
     - Run 21
   * - data nets over 300 fF
     - 1, 332.8 fF
     - none
   * - slew over the limit
     - 3 macro BIST inputs, up to 1.64 ns against 0.595 ns
     - none
   * - ``tdo`` pad
     - 10.25 pF
     - 10.25 pF

The incremental global router did not stop with GRT-0183 in either ECO round of run 21,
where run 19's global route had stopped on a BIST address net of pairing memory 1.

TDO
---

``tdo`` is driven by ``sg13g2_IOPadTriOut16mA``, which is enabled from the falling edge of
TCK in Shift-IR and Shift-DR only, so that several TAPs can share the TDO line as IEEE 1149.1
requires. The board loads each output with 10 pF, and the pad's own metal adds 0.25 pF. The
kit's Liberty views were read for every output pad at the slow corner:

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Can release the line
     - Load tables end at (pF)
   * - ``sg13g2_IOPadOut4mA``, ``Out16mA``, ``Out30mA``
     - no
     - 10, 15, 30
   * - ``sg13g2_IOPadTriOut4mA``, ``TriOut16mA``, ``TriOut30mA``
     - yes
     - 10
   * - ``sg13g2_IOPadInOut4mA``, ``InOut16mA``, ``InOut30mA``
     - yes
     - 10

No pad of the kit can release TDO and drive more than 10 pF inside its characterised range,
and the board's load alone takes the whole range. An always-driving pad would break IEEE
1149.1 on a shared TDO line (row S5 of the design review). The miss stays open in
``signoff/pending`` with its figure and the kit's range as the reason.
