Setup: clock-gate enables
=========================

The whole sign-off run on run 17 missed setup by 0.462 ns at the slow corner on two
endpoints, the enable pin of the cluster finder's unit gate::

    Startpoint: u_core.u_ring3.flag_address[4]$_DFF_PN0_
    Endpoint:   u_core.u_cluster.u_unit_gate.u_cell (rising clock gating check)
      u_core.u_ring3.u_address_gate.u_cell/GCLK   1.529
      five skew_delay cells, buffers              3.113  flag_address[4]/CLK
      512-to-1 flag lookup, wire buffers to the
      cluster finder, issue, unit_enable          9.750  u_unit_gate.u_cell/GATE
      capture: clkbuf_leaf_1_core_clk_core        9.536  u_unit_gate.u_cell/CLK
      slack                                      -0.462

The enable was launched by a ring bank's flag lookup address, a register behind a
single-level gate that the tree had delayed by 1.6 ns to meet the registers behind two
gates, and checked at a gate that sits near the root of the tree. In between lay the
512-to-1 flag multiplexer and about 1 mm of wire from the bank to the finder. The first
global route of run 18 showed the same miss at each ring bank's own unit gate, whose enable
held the looked-up flag of the readout slot (-0.924 ns at ``u_ring1``, -0.710, -0.335 and
-0.189 ns at the others).

Fix
---

No unit gate's enable now depends on the flag lookup. Each new enable covers the old one,
and every register behind the gates keeps its value when the old enable is 0, so the extra
clock edges change nothing that the registers hold:

- The cluster finder's unit gate opens for each due flag check while any ring bank holds a
  flag (``merge_read_phase & running & due & |bank_flagged``), where it opened only for an
  issued read. ``bank_flagged`` is each bank's OR of its 512 flags.
- The ring bank's unit gate no longer opens for the flag check. The readout row, the only
  register that needed it, has a single-level gate that opens in each flag check while the
  bank holds a flag, and takes the row whatever the flag. The row is used only after a read
  of that bank.

The bench passed unchanged (12 of 12 runs) after each change. The independent review of the
clock structure found the first form of the ring bank's change, which opened the unit gate
in every flag check while a flag was set, too costly at quarter load (row C1 of the design
review), and the form above replaced it.
