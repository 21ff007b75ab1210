Repair after the macro-pin diodes, and the antenna ECO
=====================================================

Runs 71 and 72 build the chip with the repairs after the diodes at the SRAM pins
(specification, Antennas) and the antenna ECO on the routed chip. Both ran in clean clones
under ``/var/cache`` on eight threads, with ``make signoff THREADS=8 SIGNOFF_JOBS=8
CHECK_JOBS=2 SIGNOFF_ARGS=--record``.

What was wrong
--------------

Run 70 (``runs/antenna.rst``) ended with sign-off failing on slew at slow on 15
``A_BIST_DIN`` inputs of ring bank 1 (0.664 ns against 0.595 ns) and ``check-utilization``
at 60.03 % against 60 %. Its databases show three causes:

- No repair followed the last diode protection of global route and of each ECO round. The
  second ECO round's ``repair_design`` split the BIST data nets for the fanout limit with
  ``sg13g2_buf_1`` buffers, and the protection that followed gave each new net five diodes:
  ``fanout30635`` then drove five macro pins and five diodes. On run 70's routed database
  the placement estimate gives 0.643 ns at ``A_BIST_DIN[17]`` and the extraction 0.664 ns;
  the driver's own output is at 0.48 to 0.50 ns, the rest is the wire to the pins.
- ``repair_design`` counts a diode as a fanout load and groups loads by place. A five-pin
  net with its five diodes (ten loads against the limit of eight) was split into the five
  pins with three diodes and the other two diodes, and the protection then moved the
  diodes back. A trial of the repair loop on run 70's ``eco.odb`` split 16 to 18 nets in
  each of four rounds without end.
- Each protection after a repair added diodes to the new net and left the old net's:
  406 of run 70's 2,695 diodes protected no pin (about 2,200 um2). And 85 of the first ECO
  round's 97 far-side drivers were an ``sg13g2_buf_8`` behind the ``sg13g2_buf_8`` that
  global route had put beside the driver of a net across a macro (about 2,000 um2).

Commit ``3639234`` splits a macro input net whose loads and missing diodes would pass the
limit into groups of four pins behind an ``sg13g2_buf_2`` each before the diodes go in,
removes the flow's diodes over each net's count of protected pins, repairs slew,
capacitance and fanout again after each protection until a round adds and removes no
diode, and puts no far-side driver behind a driver of size 8 or 16. On run 70's ``eco.odb``
the loop then converged in one round, with no macro pin over its slew limit by estimate.

Run 71: the repairs after the diodes
------------------------------------

``make signoff`` of ``3639234`` on run 70's clock tree (the stamps found synthesis to the
clock tree unchanged). Global route (495 s) added 2,202 diodes and moved 1,038 ties as
before, and put 124 split buffers in; its first repair round found no fanout violation
(run 70: 66) and inserted 22 buffers (run 70: 189). After the six rounds the protection
added 5 diodes and removed 13, and the repair after it converged in one round::

  grt: 5 diodes added and 13 removed at macro pins whose nets the repairs changed
  diodes: round 1 of repair after the diodes: 0 diodes added and 0 removed on 0 nets
  grt: setup WNS -0.252 ns, TNS -3.9 ns at slow; hold WNS 0.141 ns at slow, 0.052 ns at fast

Detailed routing took 1,068 s with no marker. The first ECO round (1,099 s) buffered 94
far-side macro inputs with 10 far-side drivers (run 70: 97), added and removed 110 diodes,
and its repair after the diodes converged in one round; the second (1,187 s) added and
removed 2. The flow's final report counts no slew violation off the pads, and one net at
nine loads by the flow's count (seven logic loads and two diodes of ``repair_antennas``;
sign-off counts diodes as capacitance only). The final chip holds 2,311 diodes: 2,194 of the
flow's protection and 117 of ``repair_antennas``.

Sign-off: ``SIGNOFF OPEN ctc (not signed off): 27 passed; open: electrical``. The electrical
check passed 25 of 37 items: every slew item passed, and the 12 open items are the
capacitance items of ``u_pad_tdo/pad`` alone (``check_pending.py`` passed). Setup 0.034 ns
at slow, DRC 3 of 3 (4,506 s), LVS 27 of 27, IR drop 0.146 %, power 35.36 mW.
``check-utilization`` passed at 59.9 % (1,307,235 um2 of standard cells; run 70: 1,312,009).

``check-antenna`` failed::

  check_antenna:   gate polygon: (777.435,1236.71;777.435,1237.695;777.565,1237.695;777.565,1236.71): first missed Ant.b_Metal4, ratio 204
  check_antenna: FAIL 8 antenna markers on 2 gates, see .../check-antenna/antenna.lyrdb

Both gates lie inside ring bank 0's macro. KLayout's netlist extractor, run on a clip of the
GDS around them, traced their net to the pin ``A_ADDR[2]`` (x 776.3 to 776.5 um): Metal4
runs from the pin 194 um up towards the driver, ``wire23474``, 296 um away, and the net
joins its diode, 54 um from the pin, only on Metal5. The report gives 193 of the ratio on
Metal4 and 10.4 on Metal1 to Metal3.

Commit ``b512529`` adds the antenna ECO stage ``pin_eco`` between the second ECO round and
the final stage: a buffer beside each macro input listed in ``pin_eco(pins)``, with a diode
on the pin's new net.

Run 72: the antenna ECO
-----------------------

``make signoff`` of ``b512529`` on run 71's stages (found unchanged up to the second ECO
round). The ECO stage put ``pin_eco_buffer_130535`` (``sg13g2_buf_4``) 54 um from the pin,
moved the diode to the new net, and routed the two changed nets::

  pin_eco: u_core.u_ring0.u_ram.u_macro/A_ADDR[2] behind pin_eco_buffer_1
  pin_eco: 1 diodes added and 1 removed
  pin_eco: 0 router violations, 0 nets with antenna violations
  pin_eco: setup WNS 0.034 ns, TNS 0.0 ns at slow; hold WNS 0.139 ns at slow, 0.020 ns at fast

The pin's net now runs 55 um on Metal2 and 20 um on Metal3 to the buffer and the diode; the
driver's 240 um of Metal4 now ends at the buffer's input.

Sign-off and own checks of run 72
---------------------------------

The sign-off run, with ``--record``, ended ``SIGNOFF OPEN ctc (not signed off): 27 passed;
open: electrical``. The electrical check passed 25 of 37 items, every slew item among them;
the 12 open items are the capacitance items of ``u_pad_tdo/pad`` (10.25 pF against the
10 pF tables), which the pending list covers (``check_pending.py`` passed). DRC passed its
3 items (4,047 s), LVS its 27, ``antenna``, ``corners`` (24 of 24) and slack (78 of 78):
setup 0.034 ns at slow and hold 0.020 ns at fast in every mode, IR drop 0.146 % (1.75 mV),
power 35.36 mW, coverage 99.8 % of lines and 99.5 % of branches, mutants 27 of 30 and 18 of
20.

The own checks all passed:

- ``check-antenna``: ``check_antenna: 0 markers on 0 gates in 31 rules`` on the final GDS,
  in 1,321 s on four threads.
- ``check-utilization``: 59.9 % (1,307,250 um2 of standard cells and 943,593 um2 of macros
  over 3,757,588 um2 of core), 1,245 spare cells, 1.82 %.
- ``check-insertion``: ``clk_core`` 3.208 ns and 0.463 ns skew at slow, ``clk_bunch``
  2.515 ns and 0.409 ns, worst tree slew 0.274 ns.
- ``check-power``: idle 13.8 % of full load (2.485 of 18.018 mW), quarter load 42.2 %, an
  estimate, 98.3 % of flops gated.
- ``check-tm2``, ``check-xprop``, ``check-scan``, ``check-bist`` and ``make port-timing``
  (hold at fast: TDC 1.229 ns, SPI 0.112 ns).

Setup and hold at sign-off are 0.027 ns and 0.031 ns below run 70's (0.061 ns and
0.051 ns). The worst setup path runs inside pairing unit 1
(``u_core.u_pair1.take_strip[3]`` to ``context_time[15]``).
