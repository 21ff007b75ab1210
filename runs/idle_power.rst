Idle power
==========

The specification (Power) limits the standard cells in idle to 15 % of their full-load power,
and cells and macros at a quarter of the peak hit rate to 45 %. All figures here come from
``make check-power``: the final routed netlist, simulated over each workload's steady
window of the bench, with the typical extraction, at the typical corner. Macro power rests
on the SRAMs' Liberty views and is an estimate.

Run 17
------

Run 17 drew 4.123 mW of cell power in idle against 16.953 mW at full load (24.3 %). Its idle
power, grouped from the per-instance report:

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
     - Share of idle
   * - free-running clock tree, pad buffers included
     - 1.536
     - 37.2 %
   * - combinational cells
     - 1.054
     - 25.6 %
   * - synchronizer flops (179)
     - 0.645
     - 15.6 %
   * - other free-running flops (162)
     - 0.299
     - 7.2 %
   * - gated flops (10,612)
     - 0.210
     - 5.1 %
   * - balancing cells on clock nets
     - 0.180
     - 4.4 %
   * - clock tree below the gates
     - 0.124
     - 3.0 %
   * - clock gates
     - 0.071
     - 1.7 %

Two causes stood out. The tree builder had built two trees over the whole die for the
269 free-running registers (44 ``sg13g2_buf_8`` each, three to five registers per leaf),
which drew 1.106 mW. And 0.945 mW of the combinational power came from logic driven only
by the frame phase, the readout slot and pointer, and the four ring banks' flag lookup
addresses, which stepped through the slots once per frame even in idle.

Changes
-------

- Each unit's free-running registers sit behind an always-open gate of their unit, so that
  they hang on a local tree.
- A ring bank loads its flag lookup address only while one of its flags is set or being set,
  so the 512-to-1 lookup stays still with every flag clear.
- The cluster finder's unit gate opens for a flag check only while a bank holds a flag.

Run 19
------

.. list-table::
   :header-rows: 1

   * - Workload
     - Run 17 cells (mW)
     - Run 19 cells (mW)
     - Run 19 macros (mW, estimate)
   * - idle
     - 4.123
     - 4.564
     - 0.010
   * - quarter load
     - 7.579
     - 8.687
     - 0.046
   * - full load
     - 16.953
     - 18.322
     - 0.566

::

    check_power: idle cells / full-load cells             24.9 %  at most 15 %  FAIL
    check_power: quarter / full load, cells and macros*   46.2 %  at most 45 %  FAIL
    check_power: flops behind a clock gate                96.9 %  at least 90 %  pass
    check_power: pass no macro enabled in the idle window

Idle power rose by 0.44 mW, and quarter load now misses its limit too. Grouped by cell from
the check's per-instance report of run 19, idle:

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
     - Share of idle
   * - logic and data buffers
     - 1.98
     - 43 %
   * - clock buffers below the root tree
     - 1.15
     - 25 %
   * - root tree and pad buffers (``sg13g2_buf_16``)
     - 0.70
     - 15 %
   * - balancing delay cells
     - 0.36
     - 8 %
   * - flops
     - 0.20
     - 4 %
   * - clock gates
     - 0.17
     - 4 %

The new root tree costs what the old free-running trees saved. Its eight ``sg13g2_buf_16``
buffers and the pad buffer that drives them over the whole core switch in every cycle and
draw 0.70 mW, the pad buffer alone about 0.14 mW. The balancing delay cells sit below the
always-open gates too, where they switch in every cycle. The logic power did not fall: the
check's unit breakdown still gives each ring bank 0.21 to 0.38 mW in idle, so the flag
lookup or another cone of the banks still switches in the idle window. That cause was not
found in this run.

The gated share is unchanged at 96.9 %: the check counts a gate whose enable is tied high
as not gating, so the registers behind the always-open gates count as free-running, as
before.

Next
----

- Build the root tree with lighter buffers in two levels, each driving a short net.
- Keep balancing cells off the always-open branches, or give those branches the same
  structure as the gated ones.
- Find the cone that keeps the ring banks switching in idle, from the per-net activity of
  the idle window.
- Gate the free-running registers that have nothing to do in an idle crossing with real
  enables (the TDC pad registers, the SPI edge state, the crossing counter's bunch side).

Not checked: power at the slow and fast corners, and the pads' own power beyond the
check's report.
