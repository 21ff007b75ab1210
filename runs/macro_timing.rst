Setup: macro reads and writes
=============================

The whole sign-off run on run 19 missed setup by 0.335 ns at the slow corner on 21
endpoints of two kinds. Both start or end at an SRAM.

The first kind is the BIST collars' compare. A collar compares each read word with its
expected word in the read's own ``clk_core`` cycle. The routed re-balancing had pulled every
macro clock pin to within 0.3 ns of the latest register, while the compare flops stayed
where the tree left them, up to 0.57 ns ahead of the pin (derated)::

    Startpoint: u_core.u_derand.u_ram.u_macro
    Endpoint:   u_core.u_derand.u_ram.u_collar_a.group_mismatch[4]$_DFFE_PN0P_
      macro_delay_430244/X (12 buf_4 after the port gate)   3.2138
      u_macro/A_DOUT[16]                                   10.1823   (6.97 ns read)
      compare, four gates                                  10.8509
      capture clock at the flop                            10.9555 - 8.3167 = 2.6388
      library setup time                                   -0.3584
      slack                                                -0.3348

The second kind is the merge write of a ring bank, from the registered fresh word through
about 8 ns of merge logic into the macro's data inputs. Two hold cells on that path,
``hold30483`` (0.90 ns) and ``hold30430`` (0.63 ns), had been placed for a clock state that
the later balancing changed: on run 19's routes the paths they served kept 0.23 ns and
0.40 ns of hold at the fast corner with them in.

The specification had derived that macro reads need no lead, but it timed only the
functional reads, whose data go straight into flops at the pins. It missed the collars.

Fix
---

The ECO now runs in two rounds, each in a session of its own, and on the extracted wires
it:

- shortens a hold cell on a path that misses setup, in the first round only, while every
  path through it keeps 0.12 ns of hold;
- moves a macro's clock later while its writes miss setup, only while its reads keep
  0.1 ns and its inputs the hold margin after the step (none moved on runs 20 and 21);
- delays the registers that capture a macro read with less than 0.1 ns of setup slack
  until they arrive 0.3 ns after the macro pin, no later than the latest register, and only
  where the group buffer and each delay cell fit before they are inserted;
- gives a macro input whose driver sits on the far side of the macro a buffer beside the
  driver and one beside the pin (104 inputs in the first round and 7 in the second on run 21, mostly BIST inputs of the
  pairing memories);
- repairs slew, capacitance, setup and hold again in the second round on the routes and
  extraction of the first.

Run 20 showed that the first round's balancing cells, timed by estimate, route later: the
output registers of a pairing unit reached 3.544 ns at slow, past the 3.5 ns limit. Run 21
therefore keeps the first round's balancing 0.1 ns short of the latest register, and the
second round swaps the delay cell above each register later than 3.44 ns for a buffer
while the registers below it stay within 0.5 ns of that target. An independent review of
these rules added rows C7 to C12 to the design review, and the specification's clocking
section states them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
     - Run 21
   * - sign-off setup at slow
     - -0.335 ns, 21 endpoints
     - -0.129 ns, 2 endpoints (slack, electrical and clocks only)
     - -0.128 ns, 6 endpoints (0.199 ns in all)
   * - flow setup after the ECO
     - -0.539 ns, TNS -5.5 ns
     - -0.205 ns, TNS -0.5 ns
     - -0.158 ns, TNS -0.4 ns
   * - flow hold at fast after the ECO
     - -0.014 ns
     - 0.043 ns
     - 0.041 ns
   * - ``clk_core`` latest register in the flow, slow
     - 3.442 ns
     - 3.544 ns
     - 3.421 ns
   * - hold cells shortened (first round)
     -
     - not kept
     - 3
   * - read capture registers delayed (first and second round)
     -
     - not kept and 32
     - 45 and 23

The flow's own figure was 0.20 ns below sign-off's on run 19 and 0.03 ns below on run 21.
It reads one extraction scaled per corner and the cell Liberty of the kit's ``libs.ref``,
and sign-off its own extraction and the stock platform's copy of that Liberty.

The merge writes into the ring banks no longer miss. The whole sign-off run on run 21 left
six endpoints. Its report lists the five worst, all BIST compare flops, the worst of them
from ring bank 0::

    fail setup/func/slow_1p08V_125C: -0.12809 ns (at least 0), u_core.u_ring0.u_ram.u_macro/A_DOUT[52]
         to u_core.u_ring0.u_ram.u_collar.group_mismatch[13]$_DFFE_PN0P_/D; 6 of 23573 endpoints miss,
         by 0.1992 ns in all
      u_macro/A_CLK                          3.2333
      u_macro/A_DOUT[52]                    10.0496
      group_mismatch[13]/CLK                11.0377 - 8.3167 = 2.7210
      slack                                 -0.1281

    -0.1281  u_core.u_ring0.u_ram.u_collar.group_mismatch[13]
    -0.0456  u_core.u_derand.u_ram.u_collar_a.group_mismatch[4]
    -0.0100  u_core.u_ring0.u_ram.u_collar.group_mismatch[12]
    -0.0059  u_core.u_ring2.u_ram.u_collar.group_mismatch[2]
    -0.0054  u_core.u_derand.u_ram.u_collar_a.group_mismatch[3]

The worst compare flop still arrives 0.51 ns (derated) ahead of its macro pin: the
alignment left it alone. Three causes were found by reading the ECO script and its logs
after the run:

- The alignment groups the capture flops by clock net, and when a flop with less room
  after it joins a group, the script starts the group's list again, so the flops collected
  before it are dropped. This is a defect of ``align_read_captures`` in ``eco.tcl``.
- A group whose latest flop leaves no room for the group buffer is skipped whole.
- The second round's trim of late branches swaps the delay cell nearest above a register
  later than 3.44 ns for a buffer, and that can be an alignment cell of the first round.

The macro pins themselves sit about 0.3 ns behind the latest register, so even an aligned
flop gets only about 0.17 ns of lead before it would become the latest register. The next
change is to fix the grouping, align the flops that fit, keep alignment cells out of the
trim, and give the macro pins more lead inside the skew limit where their writes have
slack.

Run 22
------

Run 22 is the third attempt on this class: the ECO of commit ``3d757ad`` (both rounds, in
sessions of their own on four threads) on run 21's routed chip, whose placement and routes
are those of commit ``f80e25a``. It changes three things against run 21:

- ``align_read_captures`` keeps every flop that it collects on a clock net, and a group
  takes the least room of its flops;
- the alignment cells are named ``read_align_*``, and the second round's trim of late
  branches leaves them alone;
- the first round delays macro clock pins only into a window 0.45 ns below the latest
  register, where the registers' window is 0.3 ns. Run 21 had put the macro pins at 3.15 to
  3.33 ns, too close to the latest register (3.42 ns) for their captures to get the read
  lead below it. The first round of run 22 added 7 macro delay buffers where run 21 added 14,
  and the derandomizer's pin came out at 3.115 ns where run 21's was 3.216 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - flow setup after the first round
     - -0.375 ns, TNS -2.5 ns
     - -0.137 ns, TNS -0.3 ns
   * - flow setup after the second round
     - -0.158 ns, TNS -0.4 ns
     - -0.054 ns, TNS -0.1 ns (one endpoint)
   * - flow hold at fast after the second round
     - 0.041 ns
     - 0.048 ns
   * - sign-off setup at slow
     - -0.128 ns, 6 endpoints
     - 0.088 ns, met
   * - sign-off hold
     - 0.064 ns
     - 0.064 ns, met
   * - ``clk_core`` latest register in the flow, slow
     - 3.421 ns
     - 3.461 ns
   * - read capture registers delayed (first and second round)
     - 45 and 23
     - 23 and 9

Sign-off's worst setup path on run 22 is no longer a macro read: it runs inside a pairing
unit, from ``take_strip[0]`` to ``read_enable``, through a chain of placement buffers::

    setup/func/slow_1p08V_125C: 0.087702 ns (at least 0),
        u_core.u_pair0.take_strip[0]$_DFF_PN0_/Q to u_core.u_pair0.read_enable$_DFF_PN0_/D

The flow read that path at -0.054 ns, 0.14 ns below sign-off. Every BIST compare flop
now meets setup at every corner. The whole sign-off run on run 22, on six jobs with
``--record`` in a checkout of commit ``f80bd1d`` with the RTL and the clock-tree script of
``f80e25a`` put back, so that the RTL matches the chip, ended in
SIGNOFF OPEN with 27 checks passed and only ``electrical`` open, on ``tdo`` alone:
slack 78 of 78 items, setup 0.088 ns and hold 0.064 ns at their worst corners, DRC, LVS,
equivalence, rtl and the 24 gate-level runs passed.

Run 25
------

Run 25 is the chip with a frame-phase copy in each ring bank, placed and routed anew (runs
23 to 25 in the run table), with the same ECO. Its first round again left the merge writes
of ring bank 2 short, by up to 1.24 ns, behind an ``sg13g2_buf_1`` that the round's repair
had put on a long route (2.31 ns of slew at its output); the second round, on the extracted
routes of the first, repaired them. The flow read -0.011 ns of setup at slow on one
endpoint and 0.048 ns of hold at fast after the second round. The whole sign-off run on run 25 met setup with
0.015 ns at slow, on a BIST compare flop of the derandomizer, and hold with 0.065 ns at
fast::

    setup/func/slow_1p08V_125C: 0.015266 ns (at least 0), u_core.u_derand.u_ram.u_macro/A_DOUT[28]
        to u_core.u_derand.u_ram.u_collar_a.group_mismatch[7]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C: 0.065306 ns (at least 0), u_core.u_pair0.store_addr[2]$_DFF_PN0_/Q
        to u_core.u_pair0.u_ram.u_macro/A_ADDR[2]

The margin on the compare paths is thin. The derandomizer's capture groups got only their
group buffers in the first round, since no delay cell fitted under the latest register, and
reached 3.22 to 3.24 ns against the macro pin's 3.10 ns, short of the 0.3 ns read lead, as
on run 22.

Not checked here: the BIST-mode timing of the compare paths beyond what sign-off's
``bist`` mode times, and whether the 0.3 ns read lead would need more at another corner than
slow, where these paths have no margin problem.
