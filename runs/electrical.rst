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

Runs 24 and 25
--------------

Run 24's final report showed two fanout misses, none of them on a data net: a root-tree
buffer of each main clock drove nine loads against Liberty's limit of eight::

    clk_bunch_root_1_125552/X                 8      9        (VIOLATED)
    clk_core_root_1_325546/X                  8      9        (VIOLATED)

Each net held seven cells and two ``sg13g2_antennanp`` diodes, which the antenna repair had
put beside the delay chains of the always-open gates (see `clock_structure.rst`_); the
grouping of those gates by place gave each net one more chain than run 21 had. Both ECO
rounds now hang the two nearest movable loads of a clock net over the limit behind one
buffer.

Run 24 also had a net with two drivers. The ECO's repair of what the timing repair leaves
over the slew and capacitance limits took a pairing memory's read-data output, over its
capacitance limit, for a macro input, and put a buffer "beside the pin" with the output as
its load::

    sg13g2_buf_4 slew_buffer_7630035 (.X(net30034), .A(\u_core.u_pair1.ram_read_data[7] ));
    (net30034 is also the macro's B_DOUT[7])

The power check's netlist runs then lost and garbled records at quarter and full load, and
Verilator's bench build warned of two drivers on ``net30034``. Since commit ``2d58984`` a
macro output is buffered like any other driver, and the ECO stops with an error on a net
with more than one output pin; that test named ``net30034`` on run 24's final database and
passed on run 22's. On run 25 the flow's final report still counted nine loads on
``clk_bunch_root_1_1``: the first round's split brought it to eight, and the round's
antenna repair then put a diode on it. Sign-off counts a diode as capacitance and not as
fanout::

    OPEN  electrical   25 of 37 items passed, 306 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.025e+04 fF (at most 1e+04)
            ...
            note: antenna diodes count as capacitance, and not as fanout

so the whole sign-off run on run 25 found ``tdo`` alone over a limit, in each of the four
modes at each corner. The flow's own count follows OpenSTA's, which counts the diode's pin;
a split that leaves room for a later diode, or one after the antenna repair, would clear
it there too.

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

.. _clock_structure.rst: clock_structure.rst
