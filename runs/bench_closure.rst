Bench: late pairs and surviving mutants
=======================================

Late pairs
----------

Until this change the testbench compared the ``late`` case only as sums: the number of
records and the ``LATE`` counts, because the chip's choice for a pair that completes near
its readout time could not be predicted from the documents. The interface judged a pair
"when it leaves the merge queue" against the readout slot ``T``, but gave no time for that
at the pads.

The time was measured in the testbench at the nominal clocks, over 37 probe runs (twelve
phases of ``clk_bunch`` and a ``clk_core`` 0.5 % slow): the chip judged every pair 4 to 6
crossings after ``n3``, the counter value with which the receiver extended the crossing of
the completing hit. The specification's Ring bank section now derives the lower edge of 4
from the clocking, and the interface's Ring section states the rule as a band: with
``delta3 = (c - n3 + LATENCY) mod 4096`` a pair is late for 0 to 4 and 2056 to 4095,
merged for 9 to 515 and too far ahead for 520 to 2051. Between those the outcome follows
the clock phases, and either neighbouring outcome is allowed.

The reference model follows that rule and now takes ``n3`` as the interface defines it (it
was one crossing early). The case generator refuses any pair inside the band, and the
``late`` case was rebuilt with pairs on both of its edges. The other cases came out
unchanged. The testbench compares the ``late``, ``restart`` and ``clock_ratio`` runs record
by record and every counter, ``LATE`` included, and its own pair streams now send four
crossings after the pair instead of six, which keeps them outside the band.

The exact comparison was seen to fail: with the case files from before the change the
``late`` run fails on two records and on ``LATE[0]`` and ``LATE[1]``.

Surviving mutants
-----------------

The whole sign-off run of run 17 left six survivors: 26 of 30 drawn over all modules and 18
of 20 in control logic were caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Now
   * - 0
     - ``u_pair0.read_context`` (``rtl/pair_unit.sv``) never reset
     - survives; argued in the specification's Verification section
   * - 3
     - a counter gate's test enable stuck at 0 (``rtl/ctc_clock_gate.sv``)
     - survives; argued there
   * - 4
     - bit 1 of the constant in ``phase_q == 2'd2`` (``rtl/cluster_finder.sv``)
     - caught in ``clock_ratio``: ``T`` is loaded two cycles early, and the ``late``
       case's pair at the lower edge of the band is merged at some clock phases
   * - 27
     - ``old`` of a strip's pending state (``rtl/pair_strip_state.sv``) never reset
     - survives; argued there
   * - 92
     - ``u_tdc_rx2.beat`` (``rtl/tdc_rx.sv``) never reset
     - caught in ``spi`` and in ``resets``
   * - 106
     - ``u_ring3.merge_dropped_q`` (``rtl/ring_bank.sv``) never reset
     - survives; argued there

Two changes to the testbench catch the lost reset of the beat state. It pulls ``rst_n``
low before the first clock edge, so that a register without a reset keeps its start value,
and the ``spi`` and ``resets`` runs send the first hit of every port with the run bit at 0
and check ``TDC_FRAMING`` and ``TDC_SKEW``. The ``resets`` run now also starts every
register from Verilator's random values (``+verilator+rand+reset+2 +verilator+seed+2``).
Seeds 2, 5, 8 and 12 catch mutant 92 there, seeds 1, 3, 4, 6, 7, 9, 10 and 11 do not, and the
``spi`` run catches it from any start.

The other four change nothing that an input at the pads can show within the specified
operation: the datapath clear that starts every run resets the two pairing-unit registers
before a hit is taken, the ring bank's event register opens its own unit gate and is 0 after
the first core edge of a chip reset, and a gate's test enable matters only while scan chains
shift, which the RTL does not have. The scan shift simulation of the final netlist covers the
last one. The specification's Verification section gives the arguments.

With the RTL of run 19 the mutation check catches 27 of 30 and 19 of 20 (command below), and
coverage stays at 99.83 % of lines and 99.81 % of branches::

    signoff run signoff/ctc.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/bench

The draw follows each expression's own text, so the changed enables of run 19 can move it.
The figures of the whole sign-off run are in the run table.
