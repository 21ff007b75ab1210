Clock tree
==========

The clock tree stage (``flow/scripts/cts.tcl``) starts from the placed chip (run 9's
scripts, rebuilt with ``make place``, setup WNS -0.54 ns and hold WNS -0.57 ns with ideal
clocks). The requirement is an insertion delay of at most 3.5 ns from the clock pad to every
flop and macro clock pin at the slow corner, and a skew of at most 0.6 ns on ``clk_core`` and
``clk_bunch``. Below the pads there are two gating levels, a unit gate and register-group
gates, all ``sg13g2_slgcp_1``: 649 gates for 10,897 flops, of which 88 sit on the
``clk_core`` pad net and 228 on the ``clk_bunch`` pad net.

All figures in this record are at the slow corner with the late derate of 5 %, from
placement parasitics with clock wires estimated on Metal4, and count from the rising edge
at the clock port.

First tree
----------

The first call (run 10) stopped inside the tree builder::

    [WARNING CTS-0132] -balance_levels is obsolete.
    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

The builder adds dummy loads to balance branches and finds no layout for the inverter that it
picks. The flow now passes ``-dont_use_dummy_load`` and drops ``-balance_levels``. With a
buffer distance of 100 um the tree then reached the flops at 2.32 to 4.67 ns on
``clk_core`` and 2.16 to 3.24 ns on ``clk_bunch``.

Tracing the latest ``clk_core`` flop showed where the time goes (arrival at each driver's
output)::

    u_pad_clk_core                         sg13g2_IOPadIn   0.438
    clkbuf_0_core_clk_core                 sg13g2_buf_8     1.177
    clkbuf_leaf_6_core_clk_core            sg13g2_buf_8     1.923
    u_core.u_ring0.u_unit_gate.u_cell      sg13g2_slgcp_1   2.517
    clkbuf_0_u_core.u_ring0...u_gate.clk   sg13g2_buf_8     2.850
    clkbuf_leaf_9_u_core.u_ring0...        sg13g2_buf_8     3.484
    u_core.u_ring0.u_data_gate.u_cell      sg13g2_slgcp_1   3.746
    clkbuf_4_11__f_u_core.u_ring0...       sg13g2_buf_8     4.240

Three causes stand out. The pad drives 1.3 mm of wire to the root buffer at the centre of the
core (0.74 ns). Each size-1 gate drives the root of its own branch, which the builder places
at the centre of that branch, often 200 um or more away (0.3 to 0.6 ns a gate). And the
builder does not balance the branches: the 323 ungated ``clk_core`` flops and those behind
one gate arrive up to 2.3 ns before those behind two.

Changes
-------

Each change was measured in a session that built the tree alone:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk_core`` (ns)
     - ``clk_core`` skew (ns)
     - ``clk_bunch`` (ns)
     - ``clk_bunch`` skew (ns)
   * - buffer distance 100 um
     - 2.32 to 4.67
     - 2.35
     - 2.16 to 3.24
     - 1.08
   * - buffer distance 250 um
     - 1.97 to 4.24
     - 2.28
     - 1.84 to 2.78
     - 0.94
   * - buffer distance 400 um, clusters of 100 um
     - 1.90 to 4.17
     - 2.28
     - 1.80 to 2.65
     - 0.85
   * - and a ``sg13g2_buf_16`` at the core edge beside each clock pad
     - 1.51 to 3.92
     - 2.41
     - 1.48 to 2.40
     - 0.92
   * - and a ``sg13g2_buf_8`` at the output of each gate whose loads lie over 40 um away
     - 1.51 to 3.24
     - 1.73
     - 1.48 to 2.30
     - 0.82
   * - and the early branches delayed (142 cells)
     - 2.69 to 3.24
     - 0.55
     - 1.77 to 2.30
     - 0.53

Estimating clock wires on Metal4 instead of the platform's clock value changed the latest
arrival by less than 10 ps, so the tree is limited by the drivers and not by wire
resistance. Global routing puts the clock nets on Metal4 and Metal5.

A first try buffered the gate outputs before the tree was built. The builder then treated
each such buffer as a sink and built no tree behind it, and one buffer drove 138 flops
directly. The buffers are therefore added after the tree, where a gate's branch starts far
from the gate (568 of 649 gates).

The builder's own latency balancing reported ``CTS-0036 inserted 0 delay buffers`` on every
clock. The flow balances the tree itself (``balance_tree`` in ``flow/scripts/clocks.tcl``):
from the pad down, a branch whose earliest flop arrives more than 0.45 ns before the latest
flop of its clock is moved behind a buffer and a chain of ``sg13g2_dlygate4sd1_1`` cells, as
high up in the tree as its own latest flop allows, and early flops on a net that also feeds
late branches get a buffer of their own.

Macro clock pins
----------------

The twenty macro clock pins are detached before the tree is built, so that the builder
balances the registers alone, and are hung on the output of their gate afterwards, behind
a ``sg13g2_buf_4`` beside the macro's pin edge. More buffers are added until each pin leads
the mean register arrival of its clock by about 0.35 ns.

Two faults in this step were met and worked around. Reconnecting the pins through the
database left the parasitics estimate stale, and the next ``insert_buffer`` stopped with
``[ERROR EST-0104] inconsistent parasitics state``, so the flow estimates again after
reconnecting. ``insert_buffer -load_pins`` on the macro pins without a buffer name crashed
(``Signal 11`` in ``odb::dbBlock::makeNewInstName``), so every inserted buffer is named.

Macro lead against skew
-----------------------

The project's insertion check counts the macro clock pins among the sinks of each clock, so
a macro that leads its registers by 0.35 ns widens the skew. With a balancing window of
0.45 ns the ``clk_core`` registers spread over 0.58 ns and the macros reached as early as
2.41 ns, 0.90 ns before the latest register. The window was narrowed to 0.30 ns and the
macros' lead to 0.30 ns, with up to ten buffers in front of a macro:

.. list-table::
   :header-rows: 1

   * - Setting
     - ``clk_core`` registers (ns)
     - Earliest macro pin (ns)
     - Spread with macros (ns)
     - Delay cells
     - Hold buffers
   * - run 11: window 0.45 ns, lead 0.35 ns
     - 2.73 to 3.31
     - 2.41
     - 0.90
     - 561
     - 448
   * - run 13: window 0.30 ns, lead 0.30 ns
     - 2.85 to 3.34
     - 2.71
     - 0.64
     - 850
     - 710

The second setting is the flow's. Every ``clk_core`` macro then leads the mean register
arrival by 0.24 to 0.35 ns, but the spread with the macros is still 0.04 ns over the
0.6 ns limit at this stage. The derandomizer's port B is clocked 0.1 ns after the mean
``clk_bunch`` register, since its gate sits late in the ``clk_bunch`` tree and the flow can
only delay a macro, not advance it.

Stage result
------------

``make cts`` (run 13) took 304 s for the stage and 25 s for its report, on 8 threads. From
the stage's own report, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After the clock tree
   * - setup WNS at slow (ns)
     - -0.54
     - -0.25
   * - setup TNS at slow (ns)
     - -4.9
     - -0.5
   * - hold WNS at slow / fast (ns)
     - -0.57 / -0.23 (ideal clocks)
     - 0.058 / 0.033
   * - ``clk_core`` insertion and skew of registers (ns)
     -
     - 3.34, 0.49
   * - ``clk_bunch`` insertion and skew of registers (ns)
     -
     - 2.33, 0.50
   * - ``tck`` insertion and skew (ns)
     -
     - 1.74, 0.45
   * - area of cells and macros (mm2)
     - 2.006 (54 %)
     - 2.133 (57 %)

Hold repair at both corners with a margin of 0.05 ns added 710 buffers, half of the
planned budget of 1,500, and the balancing added 850 delay cells. The remaining setup miss
is a clock-gating check: the enable of ``u_core.u_cluster.u_unit_gate`` comes from a ring
bank's ``flag_address`` register through 25 gates, and the gate is clocked 1.5 ns earlier
than the registers behind it. The scan enable and ``test_mode`` nets, which placement had
left unbuffered (11,530 slew violations at the ``SCE`` pins), are buffered by this stage
(2,070 buffers); the 19 slew and 19 capacitance violations left are the output pads and
their 10 pF board load.

Release 1.1 tree
----------------

Release 1.0's trees had no transition limit. One pad buffer at the core edge
drove the eight ``sg13g2_buf_16`` root buffers of ``clk_core`` over a net that
spans the core (0.854 pF), and their inputs saw 1.134 ns at slow on estimated
wires and 0.963 ns routed; ``clk_bunch`` reached 0.586 ns and ``tck``, whose
pad drove its tree unbuffered, 0.530 ns. The constraints now set 0.35 ns on
every tree pin, and the tree stage builds to 0.25 ns on estimated wires.

Adding ``set_max_transition -clock_path`` to the constraints alone enforces
nothing on a built tree. The timer applies a clock-path limit only while the
clock is ideal. With propagated clocks, ``report_check_types -max_slew`` on run
26's clock-tree database with the new limit listed only the output pads, not
the root buffers at 1.13 ns, so neither the flow's repair nor sign-off's
electrical check sees it. ``make check-insertion`` now holds the limit at
every tree pin and corner; with a copy of the constraints at 0.20 ns it failed
with ``FAIL clk_core clock slew 0.265 ns over 0.20 ns at 69 tree pins``.

Changes, each tried on run 26's placement at the clock-tree stage:

- The pad buffer drives one wire to an ``sg13g2_buf_16`` trunk buffer at the
  centre of the root tree, which drives ``sg13g2_buf_16`` buffers over groups
  of at most four root-tree buffers. Each root-tree buffer is the smaller of
  ``sg13g2_buf_8`` and ``sg13g2_buf_16`` that keeps 0.25 ns at its gates.
  ``tck`` has a pad buffer too.
- The buffers below the always-open gates are sized from ``sg13g2_buf_2``,
  ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (103 of 107 became ``sg13g2_buf_2``).
- The always-open gates on one root-tree net share one chain beside the net's
  driver, and gates further than 150 um hang on an ``sg13g2_buf_8`` beside the
  chain (``clk_core`` delay cells 45 to 27).
- After legalization, every read capture with under 0.3 ns of setup slack is
  delayed until it arrives 0.3 ns after its macro pin, below the latest
  register.

.. list-table:: Clock-tree stage on run 26's placement (four threads)
   :header-rows: 1

   * - Figure
     - Run 26 tree
     - New tree
   * - ``clk_core`` insertion / skew, slow, typical, fast (ns)
     - 3.180 / 0.452, 2.129 / 0.356, 1.512 / 0.306
     - 3.147 / 0.450, 1.997 / 0.296, 1.328 / 0.215
   * - ``clk_bunch`` insertion / skew, slow, typical, fast (ns)
     - 2.359 / 0.334, 1.557 / 0.258, 1.083 / 0.203
     - 2.637 / 0.387, 1.650 / 0.233, 1.093 / 0.161
   * - worst tree transition at slow, ``clk_core`` / ``clk_bunch`` / ``tck`` (ns)
     - 1.134 / 0.627 / 0.530
     - 0.265 / 0.228 / 0.160
   * - setup WNS at slow; hold WNS at slow, fast (ns)
     - -0.074; 0.055, 0.015
     - 0.068; 0.119, 0.025
   * - worst derandomizer collar compare (ns)
     - -0.074
     - 0.068

Sizing the root buffers alone saved little (0.666 to 0.640 mW in idle), since
the wire and the gate pins they switch dominate; it stays for the transition
limit. Dropped on the way: a trunk of ``sg13g2_buf_8`` (``clk_bunch`` insertion
rose from 2.42 to 2.97 ns), a chain placed at the largest group of its gates
(the root wire ran 800 um to it and back), and moving a buffer behind a delay
cell to its sinks (a delay cell then drove 150 um, skew 0.569 ns).

The full RTL of release 1.1 (run 28) then missed ``make check-insertion`` at
slow on its clock-tree database: ``clk_core`` insertion 3.517 ns and skew
0.809 ns, and ``tck`` 0.505 ns at 15 falling-edge TAP registers.

The ``tck`` registers hang on one ``sg13g2_inv_1``, which the tree builder
leaves as a sink. The tree stage now sizes every inverter that drives clock
pins for the build target. Run 29 (run 28's placement, the tree stage again
with this change) sized that inverter to ``sg13g2_inv_4`` and brought ``tck``
to 0.242 ns on estimated wires.

In run 28 the tree was balanced at 3.155 ns, and the first legalization after
it put one delay cell of the chain in front of ``u_regs``' always-open gate
100 um from the rest of its chain. That cell then drives the wire back
(0.42 ns instead of 0.22 ns), and so does the cell before it, and that gate's
registers arrive 0.4 ns after the rest (3.568 ns in the tree stage's own
report). Holding the chains in place after one early legalization did not
help in run 29, since that legalization already moved the cell; the change was
not kept.

Legalization of the chain
-------------------------

A copy of the tree stage that listed every cell moved more than 20 um by that
legalization found the cause one level up. The root-tree buffer
``clk_core_root_1_2`` stood at the centre of its loads, off the legal sites, and
legalization moved it 75.6 um. Its chain had been put at that unlegalized
place, so legalization scattered the chain's seven cells around it by 73 to
82 um, one of them 80 um straight down. Placing the same seven cells beside
the legalized buffer and legalizing again moved none further than 14 um.

The tree stage now legalizes the tree before the chains and the balancing take
their drivers' places. Run 30 is the tree stage of this change on run 28's
placement at four threads:

.. list-table:: Clock-tree stage on run 28's placement
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 30
   * - largest move at the legalization after balancing (um)
     - 82.5
     - 52.4
   * - ``clk_core`` insertion / skew, flow's report (ns)
     - 3.568 / 0.797
     - 3.229 / 0.458
   * - ``make check-insertion`` at slow, ``clk_core`` (ns)
     - 3.517 / 0.809, FAIL
     - 3.170 / 0.461, PASS
   * - worst tree transition at slow, ``clk_core`` / ``clk_bunch`` / ``tck`` (ns)
     - 0.289 / 0.226 / 0.534
     - 0.289 / 0.226 / 0.242
   * - setup WNS at slow; hold WNS at slow, fast (ns)
     - -0.105; 0.166, 0.049
     - -0.051; 0.137, 0.048

``make check-insertion`` passed at every corner on run 30's tree database.

Routed transition
-----------------

Run 28 was routed to the GDS in its own clone (its tree as above, ECO as in
release 1.0). ``make check-insertion`` on its final database passed insertion
and skew (``clk_core`` 3.440 ns and 0.446 ns at slow) but failed the transition
limit at every corner::

    check_insertion: clk_core corner slow worst clock slew 0.651 ns (limit 0.35) at clkbuf_3_5_0_u_core.u_ring2.data_clock/A, 8 of 15501 tree pins over
    check_insertion: tck corner slow worst clock slew 0.489 ns (limit 0.35) at u_core.mbist_select\[2\]$_DFFE_NN0P_/CLK, 15 of 122 tree pins over

``tck`` is the unsized inverter of run 28 (run 29's change). The ``clk_core``
pins are the eight buffers below ring bank 2's data gate. The tree stage moves
a gated branch's root buffer to its gate, and that gate stands 280 um above its
eight buffers with the bank's macro between. The estimate at the tree stage gave
0.218 ns there, the routed net went round the macro and its extracted
capacitance was 0.328 pF, against 0.065 to 0.142 pF for the same net of the
other three banks.

The first ECO round now reads the slew of every tree pin on the extracted wires
and hangs the pins over 0.30 ns (the 0.35 ns limit less room for the reroute)
behind an ``sg13g2_buf_8`` at their centre, before the trees are balanced
again. On run 28's routed database it split three nets::

    eco: 8 loads of clknet_0_u_core.u_ring2.data_clock at up to 0.646 ns hung on clock_split_1 at (1935.4, 1616.9) um
    eco: 2 loads of clknet_0_u_core.u_mbist.gclk at up to 0.319 ns hung on clock_split_2 at (1173.1, 1415.6) um
    eco: 14 loads of _01066_ at up to 0.490 ns hung on clock_split_3 at (1477.1, 1274.7) um

The same split in run 31, the release 1.1 candidate, moved the skew instead. The first ECO
round balanced the tree after the split on an estimate of the new net from the gate's
buffer to the split buffer, which runs straight over ring bank 2's macro, while the route
went round it again. The bank's data registers came back at 3.382 ns after the reroute,
and the skew stayed at 0.655 ns at slow, over the 0.6 ns limit
(`release_candidate.rst`_).

Branches across a macro
-----------------------

Run 32 tried to take the long route into the tree before routing. A copy of the tree stage
tested the straight line from each gate to its branch's root buffer against the macros,
and where the line crossed a macro it left the root buffer at the centre of its branch and
put an ``sg13g2_buf_16`` beside the gate. On run 28's placement (six threads for the tree
stage, four after it) 8 of 791 gates crossed a macro, and the tree stage passed ``make
check-insertion`` (``clk_core`` 3.197 ns and 0.423 ns at slow, ``clk_bunch`` 2.792 ns and
0.457 ns). Routed, the ``sg13g2_buf_16`` still gave 0.409 ns at its one load, ring bank 2's
root buffer, because the route round the macro is long and resistive, not heavily loaded.
The first ECO round split that pin too and ended worse than run 31::

    eco: 1 loads of u_core.u_ring2.data_clock at up to 0.409 ns hung on clock_split_1 at (1928.2, 1614.1) um
    eco: clock clk_core, 8099 registers, insertion 3.537 ns, skew 0.736 ns (2.801 to 3.537, mean 3.012)
    eco: clock clk_core, worst clock slew 0.369 ns at clock_split_229781/A, 3 of 15275 pins over 0.30 ns

The change was not kept, and run 32 was stopped in its second ECO round. A buffer at the
end of a long route does not shorten the route. What is left to try: a buffer part way
along the route round the macro (at the macro's corner), a route of that net on a wider or
higher layer, or the gate placed below the macro beside its branch, with the ECO's second
round balancing on its own extracted wires.

Gates away from their loads
---------------------------

Run 31's late branch came from where its gate stood, not from the split itself. The tree
stage gives each clock gate whose loads lie on both sides of a row of macros a copy on each
side, but it left alone a gate whose loads all lay in one band. Ring bank 2's data gate
stood above the bank's macro, at (1,882 um, 1,901 um), with all 64 of its registers below
it, so the branch root buffer beside it drove a net round the macro to the branch's eight
buffers. On run 31's placement seven gates stood in a band that held none of their loads.

From ``9db192e`` the tree stage moves such a gate to the centre of its loads before the
trees are built. Run 33 built that commit from a clean clone (same netlist and placement
as run 31)::

    cts: u_core.u_cluster.u_issue_gate.u_cell moved to the centre of its loads in band 3
    cts: u_core.u_pair0.u_output_gate.u_cell moved to the centre of its loads in band 2
    cts: u_core.u_pair1.u_output_gate.u_cell moved to the centre of its loads in band 2
    cts: u_core.u_regs.g_unit\[1\].g_offset\[29\].u_gate.u_cell moved to the centre of its loads in band 0
    cts: u_core.u_ring2.u_data_gate.u_cell moved to the centre of its loads in band 2
    cts: u_core.u_tdc_rx1.u_write_ptr_gate.u_cell moved to the centre of its loads in band 2
    cts: u_core.u_ring0.u_address_gate.u_cell moved to the centre of its loads in band 3
    cts: clock clk_core, 8099 registers, insertion 3.237 ns, skew 0.468 ns (2.769 to 3.237, mean 2.957)

After routing, no tree net went round a macro: the first ECO round split three nets of one
or two loads each, between 0.309 and 0.331 ns, where run 31 had split ring bank 2's eight
buffers at 0.665 ns::

    eco: 1 loads of clknet_0_u_core.u_mbist.gclk at up to 0.309 ns hung on clock_split_1 at (978.7, 1353.2) um
    eco: 2 loads of net26027 at up to 0.331 ns hung on clock_split_2 at (1623.4, 1623.5) um
    eco: 2 loads of net26024 at up to 0.315 ns hung on clock_split_3 at (884.2, 1893.8) um

``make check-insertion`` on run 33's first ECO round passed at every corner: ``clk_core``
3.458 ns and 0.581 ns at slow, 2.220 ns and 0.401 ns at typical, 1.509 ns and 0.293 ns at
fast, with the worst tree pin at 0.334 ns. The latest registers are the BIST compare
captures of ring bank 2's collar, which the tree stage sets after their macro pin. A second
clean clone built the same netlist and the same DEF at every stage through the tree (run
33b, `repeatable_build.rst`_).

Estimated wires in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 31's ECO timed every net that a round changed with no wire at all: it reads the
extracted wires, and the timer finds no estimate for a changed net (warning EST-0027). That
is how its first round balanced the split net at 3.176 ns, and why its setup repair could
not rebuffer a net (RSZ-0075). ``9db192e`` also made the placement estimate before the
extracted wires were read, so that changed nets were timed by estimate. In run 33 this had
two results:

- The second round stopped with EST-0104 (inconsistent parasitics state). With an estimate
  in place, the cells that the round swaps itself (the late-branch trim) leave their nets
  marked as changed, and the next repair command refuses to start.
- Run 33c ran the second round on run 33's first round with the nets timed again after the
  swaps (``46558d0``). It passed, and kept ``clk_core`` at 3.409 ns and 0.531 ns, but its
  setup repair, which reached -0.041 ns by estimate, ended at -0.506 ns on the routed
  wires (run 31: -0.131 ns). The worst path runs from the cluster finder's readout hold
  to ring bank 2 through a ``sg13g2_nand2_2`` that drives 0.24 pF at 1.16 ns.

Commit ``8f4a714`` went back to timing changed nets with no wire, as in run 31, and kept
the tree-stage change. Both of its ECO rounds on run 33's detailed route (run 33d, six
threads) ended worse on both counts: ``clk_core`` at 3.394 ns and 0.649 ns, setup at
-0.694 ns. Its first round balanced the tree to 0.449 ns of skew on its no-wire view of the
changed nets, and the reroute gave 0.701 ns; its worst setup path runs through a
``sg13g2_buf_1`` fanout buffer that the repair sized for no wire and that drives 0.17 pF at
1.10 ns. Run 34, the release command on ``8f4a714``, was stopped in its first ECO round.

A tighter transition limit on data nets in the ECO (0.8 ns instead of placement's 1.2 ns,
run 33e) did not help either: its first round added 640 cells where run 33 added 387, and
after its reroute ``clk_core`` stood at 3.505 ns and 0.651 ns and setup at -1.869 ns.

Commit ``3481058`` therefore keeps the placement estimate in the ECO, with the nets timed
again after the round's own swaps. Run 35 is that commit's ECO, final database and GDS on
run 33's detailed route at eight threads. The commit differs from ``9db192e`` and
``8f4a714`` only in the ECO script, and clean builds of those two (runs 33 and 34) gave the
same databases byte for byte through the detailed route. Its second round
ended with ``clk_core`` at 3.428 ns and 0.547 ns at slow, and ``make check-insertion``
met insertion and skew at every corner (typical 2.195 ns and 0.375 ns, fast 1.488 ns and
0.270 ns). It fails at slow on one pin: the input of the buffer of one of the first round's
three splits, whose net from its driver was routed to 0.424 ns (0.334 ns in run 33),
against the 0.35 ns limit. The flow's final setup figure is -0.768 ns, on a path from ring
bank 2's ``flag_address`` to the cluster finder's ``advance`` through a ``sg13g2_buf_2``
that drives 0.29 pF at 0.92 ns, and sign-off's slack check alone (``signoff run --only
slack`` on run 35) gave -0.612 ns of setup and 0.062 ns of hold. ``make check-power`` on run 35's
final database passed: idle 2.522 mW of 17.645 mW (14.3 %), quarter load 41.9 %, 98.3 %
of flops gated (estimates for the macros; `idle_power.rst`_).

Run 35's first round differs from run 33's only by the re-timing step after the hold-cell
trim, which swapped no cell but estimated 620 changed nets again; that was enough to move
the repair's later choices. The chip after the ECO therefore depends on small differences
in how the changed nets are timed, and every variant so far misses one limit. The paths
that miss run between the cluster finder, in the channel between the rows of ring banks,
and the banks across the macro rows, on nets driven by small cells whose estimates run
straight over the macros. What is left to try: estimates of the changed nets from their
global routes, which follow the detour, or buffers for that detour on these nets before
routing, and a split buffer placed where the split net's route turns. A probe of the first
on run 33's routed chip, with ``estimate_parasitics -global_routing`` inside the ECO's
incremental route, ended the tool with a floating-point exception at the first inserted
buffer, so that route needs the ECO's incremental routing arranged differently.

Sizing-only second round
~~~~~~~~~~~~~~~~~~~~~~~~

Run 35's worst path was read on its final database with the extracted wires. The
``sg13g2_buf_2`` that drives 0.29 pF sits 333 um above the ``sg13g2_nand3_1`` that it
drives, on the far side of ring bank 2's macro row, and the route goes round the macro; it
was 0.229 pF already after the detailed route. The second round's setup repair swapped the
two inputs of that gate, which gave the net new pins, so the repair timed it by its
placement estimate, straight over the macro, and reported +0.054 ns; the reroute gave
-0.768 ns. Any move of the repair that touches a net has the same effect, since the resizer
times every net of a changed cell by its estimate. The same read found the second-worst
group, ring bank 2's write data, on a pair of the first round's far-side buffers joined by
a 0.459 pF route round the same macro.

Commit ``acf43c9`` changes the second round only:

- Its setup repair sizes cells and nothing else (no buffers, pin swaps, clones or buffer
  removal), so that no net changes its pins. After each pass the nets are timed again on
  the extracted wires, which undoes the repair's estimates for the sized cells' nets, and
  the repair runs again until a pass gains nothing or four passes are done. The hold repair
  that follows is timed again and sized for setup once more.
- Before the repair, the driver of any clock net whose pins exceed 0.30 ns on the first
  round's extracted wires is sized up one step (``sg13g2_buf_2`` to ``sg13g2_buf_16``).

Run 36 is that round on run 35's first round (six threads), and run 36b the same at eight
threads: the two eco databases are byte for byte the same. On the extracted wires the
passes took setup from -0.862 ns to -0.419, -0.074, +0.003 and +0.051 ns. The one clock
driver sized was run 35's: the root buffer whose net reaches the split buffer at 0.424 ns
went from ``sg13g2_buf_8`` to ``sg13g2_buf_16``. After the reroute of 162 nets the flow reads
setup +0.047 ns at slow, hold 0.152 ns at slow and 0.031 ns at fast, ``clk_core`` at
3.418 ns and 0.538 ns, and a worst tree-pin transition of 0.255 ns; ``make
check-insertion`` on run 36 passed at every corner (skew 0.538, 0.376 and 0.280 ns for
``clk_core`` at slow, typical and fast; worst transition 0.255 ns at slow).

Run 37 tried a split buffer beside the split net's driver instead of among its slow loads,
in the first round on run 33's detailed route (eight threads). It met the transition
limit in that round (0.254 ns), but its balancing ended at 0.590 ns of ``clk_core`` skew and
-0.731 ns of setup, against run 35's first round at 0.555 ns and -0.862 ns; it was not
kept, and its second round was not run.

.. _release_candidate.rst: release_candidate.rst
.. _repeatable_build.rst: repeatable_build.rst
.. _idle_power.rst: idle_power.rst
