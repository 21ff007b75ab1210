Design review
=============

The plan was reviewed before design work by reviewers who had taken no part in
it. They worked concrete cases through the plan and reported the faults below,
each with its failing case. A second reading of the plan against the
requirements added the cases S1 to S5. After the RTL freeze the clock structure
and the gating levels were changed to meet the clock limits and idle power, and
a reviewer who had no part in that change read the changed plan against the
requirements, which added the cases C1 to C6. A further change after run 19
(shared delay ahead of the always-open gates and the ECO's macro clock moves)
was read the same way and added the cases C7 to C12. The idle power plan of
release 1.1 (Idle power budget, and the changes listed at the end of Clock
gating and in Clock tree) was read the same way by a reviewer who had no part
in it, and added the cases P1 to P10. The channel mask of release 1.2 and
its ECO plan (Channel mask, and Channel-mask ECO) were read the same way by a
reviewer who had no part in them, and added the cases M1 to M10. The plan of
release 1.3 (Spare cells, Estimates and repair before routing, and the changes
to Clock tree) was read the same way by a reviewer who had no part in it, with
the trial runs 54 to 56, and added the cases B1 to B13. Where a fix is
not yet built, its row says so. The specification carries every
fix, and each row names the testbench run (``+test=NAME``), check or flow run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the accesses of a crossing ordered readout read, merge read, merge
       write, the merge read data are registered one edge late and reach the
       macro on the next crossing's readout edge. Under full load a
       single-port bank collides in every crossing with a flagged slot.
     - high
     - A free-running three-cycle frame on ``clk_core``: merge read, readout
       read, merge write.
     - ``full_load`` (two-strip clusters, records against the model)
   * - R2
     - A crossing tick taken from a synchronized toggle is seen after two or
       four core cycles, so a two-cycle crossing has no room for three
       accesses and a merge or readout is lost.
     - high
     - The 12-bit crossing counter reaches the core as a Gray code. Readout
       follows the count, passes two slots in a frame that finds the first
       empty, and reads the second of them if it is flagged, so with
       ``clk_core`` 1 % below three times ``clk_bunch`` it stays within six
       crossings of ``T`` and catches up after a run of occupied crossings.
     - ``clock_ratio`` (core clock off three times the bunch clock, phase
       swept); ``readout_lag`` (pairs in every second crossing with
       ``clk_core`` 1 % slow, every record and ``TAG_MISMATCH`` checked)
   * - R3
     - Lateness judged before the merge queue: at latency 16 a pair for
       crossing 985, queued while 984 is read, merges after 985 was read and
       reappears 512 crossings later, uncounted.
     - high
     - Lateness is judged when the merge read issues, against the frame's
       readout slot. The tag is checked at readout, and a mismatch is dropped
       and counted.
     - ``late`` (latency 16, pairs at the readout point)
   * - R4
     - A datapath clear that reaches the two sides of a FIFO at different
       times replays old entries, so the derandomizer sees itself full or
       sends stale records.
     - high
     - Two-domain clear with request and acknowledge. Both sides hold their
       state cleared until each has seen the other.
     - ``resets`` (clear in mid-traffic at swept phases, access in the first
       cycle after)
   * - R5
     - With ``B_BIST_CLK`` of the derandomizer on ``clk_core`` and ``B_CLK``
       on ``clk_bunch``, the BIST read of port B is untimed and carries bunch
       data into core flops.
     - medium
     - Port B's BIST clock shares ``B_CLK``'s net, and its collar runs on
       ``clk_bunch`` with its flags synchronized back.
     - ``bist`` (both derandomizer ports); ``bist`` mode timing at sign-off
   * - R6
     - A TAP reset left the start level and every BIST enable at 1, and the
       test patterns left in the macros and flags gave ghost records.
     - medium
     - ``MBIST_CTRL`` is cleared by Test-Logic-Reset and the chip reset.
       Leaving BIST by any route runs a datapath clear.
     - ``bist`` (TAP reset in mid-test, then traffic against the model)
   * - R7
     - 17-bit times wrap every 4,096 crossings. A pair at crossings 4095 and 0
       gave a hit time near crossing 2048.
     - medium
     - ``d = (tA - tB) mod 2^17`` as a signed number for the window and the
       position, hit time ``tB + d/2 mod 2^17``.
     - ``wrap`` (pairs across the wrap in both orders)
   * - R8
     - SPI reads went through a core round trip of 125 to 150 ns, after the
       master sampled the first data bit, and MISO changed on the falling
       edge, too late for the next rising edge.
     - medium
     - Settings and counter snapshots are held in the bunch domain. MISO
       changes after the sampled rising edge. Settings can be written only
       while the run bit is 0.
     - ``spi`` (highest SCK, phase swept, refused write while running)
   * - R9
     - Two two-strip clusters in one bank and crossing filled both records
       with the first cluster's hits, and the second cluster's record got an
       invented time.
     - medium
     - A hit replaces its own run's record when earlier, else takes a free
       record. A cluster with no stored hit gets a reserved position code.
     - ``clusters`` (every arrival order)
   * - R10
     - A 2.3 mm die leaves 1,660 um between the corners, too little for the
       21 north pads, and limits the core to about 64 % utilization.
     - high
     - The die is derived from the core, about 2.56 mm for a 1.8 mm core.
     - floorplan report and the CI floorplan check
   * - R11
     - TDO locked as a 45 ns output delay against the rising edge arrives
       about 4 ns late when it changes on the falling edge.
     - high
     - TDO has 45 ns from the falling edge, which is an output delay of 5 ns
       against the rising edge.
     - sign-off timing of ``tdo``, ``tms`` and ``tdi`` in every mode
   * - R12
     - A ceiling of 62,000 cells lets synthesis hold three times the planned
       size.
     - medium
     - No change. The ceiling is twice the estimate because synthesis
       settings alone move the count by half. The size is set by
       ``CLUSTERS_PER_CROSSING`` at the first synthesis.
     - cell count of each synthesis in the run table
   * - R13
     - With gates only at the leaves, the clock tree toggles every cycle in
       idle, about 16 % of full-load power at best.
     - high
     - Unit gates near the root close in idle frames (two gating levels).
     - ``idle``, ``quarter_load`` and ``full_load`` power on the final
       netlist
   * - R14
     - The macros' data, mask and address inputs need up to 0.96 ns of hold
       at the slow corner, and about a thousand pins lacked hold-delay cells
       and room at the pin edges.
     - medium
     - The macros are clocked up to 0.4 ns ahead of their flops, with about
       1,500 delay cells budgeted and room kept at each pin edge.
     - hold at both corners in every mode at sign-off; cell count after hold
       repair
   * - S1
     - An unmatched noise hit stays valid in the pending table, so a hit on
       the other end of the strip 4,096 crossings later pairs with it.
     - medium
     - The pending tables age every 1,024 crossings: entries marked old are
       freed and the rest are marked.
     - ``wrap`` (partner hit 4,096 crossings after a stored noise hit)
   * - S2
     - After a run is stopped with latency 500 and restarted with latency 16,
       ring flags of crossings that were never read corrupt new crossings in
       the same slots.
     - medium
     - Every set of the run bit runs a datapath clear, and no hit is taken
       until it ends.
     - ``restart``
   * - S3
     - Nothing aligns the chip's crossing counter with the TDCs' crossing
       numbers, so after a reset of this chip alone hits are extended into
       the wrong 256-crossing window and dropped as late.
     - medium
     - ``XING_LOAD`` and a load command set the counter while the run bit is
       0, and ``TDC_SKEW`` shows each port's offset.
     - ``spi`` (TDCs running ahead of the chip's counter)
   * - S4
     - By the written merge rule a two-strip cluster takes both hit records,
       so the next cluster of the bank and crossing gets no time.
     - medium
     - A hit looks for its own run's record first and keeps the earlier of
       the two. It takes a free record only when its run has none, and a hit
       that joins two runs frees one record.
     - ``clusters`` (strips 3, 4, 10, 11 in that order)
   * - S5
     - The always-driving output pad on TDO fights other TAPs on a shared TDO
       line outside the shift states, as IEEE 1149.1 forbids.
     - medium
     - TDO uses ``sg13g2_IOPadTriOut16mA``, enabled from the falling edge of
       TCK in Shift-IR and Shift-DR only.
     - ``bist`` (TDO released outside the shift states)
   * - C1
     - The ring bank's unit gate opened in phase 0 of every frame in which any
       flag of the bank was set, to keep the flag lookup out of its enable.
       In the quarter-load case some flag is set in 94 to 100 % of frames and
       the readout slot's own flag in 2 to 3 %, so the unit tree would run
       about three times as often and add about 1.2 mW, past the quarter-load
       limit.
     - high
     - The unit gate no longer opens for the flag check. The readout row,
       the only register that needed it, moves to a single-level gate that
       opens in each flag check while the bank holds a flag and takes the row
       whatever the flag, since the row is used only after a read of that
       bank.
     - ``make check-power`` (quarter and idle load) on the routed chip;
       every bench run
   * - C2
     - The cluster finder's unit gate opened for every due flag check, and
       the idle workload runs with the run bit set, which adds about
       0.13 mW in idle.
     - medium
     - The check opens the gate only while any ring bank holds a flag
       (``bank_flagged``), which still covers every issued read.
     - ``make check-power`` (idle); every bench run
   * - C3
     - The skew budget (a 0.3 ns balancing window, 0.15 ns of macro lead and
       0.15 ns for routing) had no margin, a clock-tree trial already spread
       the registers over 0.43 ns, and a pairing memory's clock pin stayed
       early with all ten of its allowed buffers. The budget figures came from
       a trial that stopped before legalization.
     - high
     - The window is 0.25 ns and a macro pin may take up to 16 buffers. The
       budget table takes its figures from the clock-tree stage of the run to
       this plan.
     - ``make check-insertion`` at every corner on the routed chip
   * - C4
     - The derivation of the macro lead timed the derandomizer's read against
       the core period, but port A is read on ``clk_bunch``, and it left out
       what a lead costs the write side.
     - low
     - The derivation states both.
     - sign-off ``slack`` on the macro inputs
   * - C5
     - Delay cells follow buffers over the corners only in their median
       delay. Wires and gate cells scale differently, the balancing is done at
       slow only, and run 17 missed the skew limit at fast.
     - low
     - The plan states the limit of the claim, and the skew is checked at
       every corner.
     - ``make check-insertion`` at typical and fast
   * - C6
     - The always-open gates tied their test enable to 0, where every gate's
       test enable is on ``scan_en``, and the gated-flop count recognised them
       only by a tie cell driving the enable directly.
     - low
     - Their test enable is on ``scan_en``, and the count follows the enable
       through buffers to the tie cell.
     - ``make check-power`` (gated share)
   * - C7
     - The macro clock move took a step whenever the read slack exceeded the
       write slack by two steps, so a read at 0.05 ns could end at -0.08 ns,
       and it ignored hold: on run 19, 21 of ring bank 0's inputs had under
       0.105 ns of hold at fast, and one step of 0.055 ns would have put
       them under the margin, with the hold repair adding back delay on the
       same write paths.
     - high
     - A step is taken only while the reads keep 0.1 ns of slack after it
       and the inputs keep the 0.05 ns hold margin after 0.07 ns at fast.
       Hold cells are shortened before the move, and the read captures are
       aligned after it.
     - sign-off ``slack`` in ``func`` and ``bist``, hold at fast; the ECO
       log of each move with its read, write and hold slack
   * - C8
     - The read-capture alignment inserted its group buffer before checking
       the room to the latest register, and guarded each delay cell with
       0.2 ns where run 19 measured up to 0.23 ns, so a group could end later
       than the latest register with 58 ps of insertion margin left.
     - high
     - The group buffer (0.17 ns) and each delay cell (0.24 ns) are counted
       before insertion, and a group without room is left alone. The ECO
       prints a warning when a clock's latest register moves later in these
       steps. The ECO does not stop on it, and a second round can add a
       further group buffer where its room allows. After run 20 reached
       3.544 ns through the routes of the first round's balancing cells, that
       balancing stops 0.1 ns short of the latest register, and the second
       round swaps the delay cell above any register later than 3.44 ns for
       a buffer.
     - ``make check-insertion`` at slow; the ECO's ``eco_skewed`` figures
   * - C9
     - The routed re-balancing buffered each macro clock pin on its own, so a
       port's functional and BIST clocks ended on separate nets up to 16 ps
       apart, and the macro clock move then moved only the functional pin,
       which leaves the ``bist`` timing of the compare path optimistic.
     - medium
     - The re-balancing and the move handle the clock pins of a macro that
       share a net together, and the move puts one buffer on each clock net
       of that macro's clock, testing the reads and writes of every port on
       it. A check that each port's two clock pins share a net is not yet
       written.
     - sign-off ``slack`` in ``bist``
   * - C10
     - Hold cells were shortened down to the 0.05 ns margin on estimated
       wires, while run 19's routed ECO lost 0.064 ns of hold at fast
       against its estimate, and a second round trimmed again with no round
       after it.
     - medium
     - Cells are shortened only in the first round, to a margin of 0.12 ns.
       The second round does not stop on a negative extracted hold figure.
     - the ECO's extracted hold figure; sign-off hold at fast in every mode
   * - C11
     - The clocking section still derived a 0.15 ns macro lead whose cost to
       the write side was called of no concern, gave the 0.3 ns read lead
       without its numbers, and stated none of the ECO's new rules.
     - medium
     - The section states the write side with its hold cells, the read lead
       with the part that the early derate takes (about 0.14 ns), and each
       ECO rule and figure once.
     - this review against the ECO log of run 20
   * - C12
     - The paragraph on the always-open gates read as if their 0.55 mW were
       saved, while the shared delay cells switch in every cycle too, and it
       gave the 0.25 ns window where the flow stops one delay cell short of
       it (0.401 ns in run 20's clock-tree stage).
     - low
     - The paragraph states the cells that remain (42 against 126) and the
       window as applied.
     - ``make check-power`` (idle); ``make check-insertion``
   * - P1
     - Pointer and crossing-counter synchronizers clocked on every second core
       cycle pass a change in three to six core cycles instead of two or
       three. The ring bank's lateness derivation then gives a pair only 7 to
       8 cycles, two crossings, so a pair that the interface calls late at
       four crossings after n3 is merged (the ``late`` case at latency 16).
     - high
     - The crossing counter and the TDC write pointers stay on every core
       cycle. The pointer synchronizers are instead closed while their FIFO
       is unused, behind a level that leads the first pointer change by more
       than its own synchronizer delay (built; release 1.1, run 38).
     - ``+test=late`` and ``+test=clock_ratio`` on the changed RTL; the
       assertion that no source pointer differs from its copy while the
       gate is closed
   * - P2
     - The SPI edge count is cleared only while chip select is high. Behind a
       gate that opens only while it is low, the count stays at 32 after the
       first frame and every later frame is ignored; MISO keeps a data bit
       after a cut-short read, and a strobe can stay at 1.
     - high
     - The SPI slave's edge count, MISO and strobes stay free-running.
     - ``+test=spi``, ``+test=resets`` (unchanged RTL)
   * - P3
     - The first budget summed to 2.45 mW from savings that the plan did not
       hold: the readout registers kept stepping, the half-rate gates and
       their buffers were not counted, and the root buffers were to shrink
       against the new transition limit. Built as written it came to about
       2.9 mW, and the limit is 15 % of the full load that remains, not of
       release 1.0's.
     - high
     - The budget states each group's change as planned, counts the
       registers that still step, keeps the root buffers strong, and gives
       the sum against both full loads (2.42 mW, 13.3 % and 14.1 %).
     - ``make check-power`` on the clock-tree database, then on the final
       chip
   * - P4
     - A clock transition limit of 0.35 ns fails on release 1.0's tree
       (0.963 ns at the inputs of the ``clk_core`` root buffers, 0.586 ns on
       ``clk_bunch``, slow corner), and the plan had no derivation and no
       trunk stage in the insertion budget, with 0.081 ns of insertion
       margin left.
     - high
     - A Clock transition subsection derives the limit and the loads each
       cell may drive at slow, and the tree stage builds the root to it.
     - ``make check-insertion`` at every corner; sign-off ``electrical``;
       the flow run to the clock-tree stage
   * - P5
     - One delay chain for each place (the central channel spans about
       1.9 mm) repeats run 23, where one chain for two banks 484 um apart put
       their registers 1.4 ns late, and a gate driving ``sg13g2_buf_4``
       groups directly overloads an ``sg13g2_slgcp_1`` at the transition
       limit.
     - high
     - A chain is shared only within 150 um, far groups hang behind an
       ``sg13g2_buf_8`` beside it, and each gate's buffering is chosen by
       load and slew.
     - ``make check-insertion``; ``make check-power`` on the clock-tree
       database
   * - P6
     - An enable of the TDC pad data registers from the frame bit or a held
       beat loses beat 1 (on the pads while only the frame pad is high) or
       beat 2 (sampled while only the registered frame bit is high), so every
       hit is corrupted.
     - medium
     - The enable is the frame pad, the registered frame bit or a held beat,
       and the pad-to-gate path is constrained as an input (built;
       release 1.1, run 38).
     - ``+test=full_load``, ``+test=resets``; sign-off ``slack`` from
       ``tdc*_frame`` to the new gate
   * - P7
     - The plan's busy level differed from the RTL and sent the held copy to
       the cluster finder's comparators, where the pointer would drift
       through idle frames and lose records when work returned.
     - medium
     - The specification states the RTL's rule: only the ring banks get the
       held copies, and the cluster finder's pointer logic uses the
       registers.
     - assertions ``slot_used_while_idle``, ``address_used_while_idle``,
       ``readout_used_while_idle`` in every bench run (sign-off ``bench``)
   * - P8
     - If the level that keeps a bank's phase decodes from idle logic is
       registered, a pair pushed in one cycle misses the next merge-read
       phase and is judged a frame later, which eats into the lateness band.
     - medium
     - The level is decoded from the current queue count, flags and the
       arriving pair, with an assertion on the first merge-read phase after
       a push (built; release 1.1, run 38).
     - ``+test=late``, ``+test=clock_ratio``; the new assertion
   * - P9
     - The quarter-load figure assumed the readout changes save half their
       idle figure, but at a quarter of the peak rate some bank holds a flag
       in almost every frame.
     - low
     - The budget gives about 43 % and its basis.
     - ``make check-power`` (quarter load)
   * - P10
     - The crossing table and ``doc/checks.rst`` still described the BIST
       select crossing and the clock slew limit of release 1.0, and the
       insertion check read only the functional constraints, with ``tck`` at
       0.311 ns against the limit.
     - low
     - The crossing table, the unit-gate table and the checks page follow the
       change; every mode sources the same clock constraints, which the
       checks page says.
     - sign-off ``crossings``; ``make check-insertion``
   * - M1
     - Masking a whole gate enable with the held channel's mask bit blocks
       the datapath clear and the counter reset: the first-beat register keeps
       the last hit's channel through both, so after a run whose last hit on
       a port is masked, the write pointer keeps its value over a clear and
       eight stale words reach the pairing unit, and ``TDC_OVERFLOW`` survives
       a counter reset.
     - high
     - The write pointer and ``TDC_OVERFLOW`` gates take the mask bit only
       outside ``clear_bunch`` and ``count_reset_bunch`` (Channel-mask ECO; built in release 1.2, run 52).
     - sign-off ``equiv`` of the ECO's netlist against the patched RTL; the
       patched bench's mask run (a masked last hit, then a counter reset and
       a run set)
   * - M2
     - A mask read-back ORed onto the SPI read-data flops without its own
       read-edge, read-frame and address terms corrupts every other read and
       can drive MISO while ``spi_cs_n`` is high.
     - medium
     - The read-back term carries the read edge, the read frame and
       0xC8 to 0xCF (built; release 1.2, run 52).
     - sign-off ``equiv``; the mask run reads every mapped register with
       every ``MASK`` register non-zero
   * - M3
     - The plan placed the mask beside receivers on the west and east edges
       and the decode in the south band, but release 1.1's placer put every
       receiver's FIFO and gates, the SPI slave and the register file within
       about 600 um of the die centre. Ports 0 and 2 are neighbours, as are 1
       and 3, and chain 6 holds the flops of receivers 0 and 2.
     - medium
     - The patch is placed by its frozen pins, port by port, and ports 0 and
       2 join chain 6, ports 1 and 3 chain 7 (both 1,469 flops). The
       specification gives the built placement (built; release 1.2, run 52).
     - ECO stage log (group places, chain lengths); ``make check-scan``
   * - M4
     - New gates on the buffered net named ``free_clk_bunch`` put the new
       flops at up to 2.735 ns at the slow corner, where 2.720 ns keeps
       ``clk_bunch`` within 0.6 ns of skew.
     - medium
     - Below the always-open gate's own output the new flops still came 0.5
       to 0.8 ns late (ECO trial runs 42 and 43), so the new gates take the
       always-open gate's clock beside it, with ``sg13g2_buf_4`` leaf
       buffers beside each gate (built; release 1.2, run 52).
     - ``make check-insertion`` on the ECO's chip at every corner
   * - M5
     - A ``[frozen]`` table that keeps the clock tree fails by construction,
       since the ECO adds gates, leaf buffers and 128 sinks.
     - medium
     - The added sinks, gates and leaf buffers are listed under ``except``
       with their reason, and the clock limits are held by
       ``make check-insertion`` (built; release 1.2, run 52).
     - sign-off ``frozen`` on ``ctc_eco1``
   * - M6
     - No test writes a ``MASK`` register, so mutants of the mask logic
       survive and coverage misses the new lines.
     - medium
     - The patched bench gains a mask run, written from the specification (built; release 1.2, run 52).
     - sign-off ``bench``, ``coverage`` and ``mutants`` on ``ctc_eco1``
   * - M7
     - The stated time at which a written mask takes effect was one
       ``clk_bunch`` edge early.
     - low
     - The interface counts from the first edge that sees the 32nd SCK rise
       at the pad: the register takes the value on edge 3 (built; release 1.2, run 52).
     - the mask run (``TDC_SKEW`` around a ``MASK`` write while the run bit
       is 0)
   * - M8
     - With every mask bit 0 the chip is not release 1.1 in one case: a write
       to 0xC8 to 0xCF while running sets ``STATUS.refused``, where release
       1.1 ignored it.
     - low
     - The exception is stated in the interface (built; release 1.2, run 52).
     - the mask run (refused write)
   * - M9
     - ``TDC_SKEW`` was still described as following every hit.
     - low
     - The interface gives the rule once and the register table follows it (built; release 1.2, run 52).
     - the mask run (``TDC_SKEW``)
   * - M10
     - ``make eco1`` already builds release 1.1's first timing-ECO round.
     - low
     - The mask ECO's targets are ``mask-source``, ``mask-synth``,
       ``mask-eco`` and ``mask-gds`` (built; release 1.2, run 52).
     - ``make signoff`` builds both
   * - B1
     - The repair on the global routes times every net that it changes by
       the straight placement estimate, and those are the nets that go round
       the macros. On run 52's tree one round read +0.077 ns in the repair's
       own view and -0.970 ns once routed again; no stage says when the
       -0.25 ns target is missed.
     - high
     - Each round starts from the routes of the last, so that the next round
       sees what the last one made, and the stage logs the routed figure of
       every round, up to six rounds, and says when the target is missed. The
       nets that cross a macro get a strong buffer at their driver before
       global routing (built). Run 59 ends at -0.303 ns on the global routes,
       short of the -0.25 ns target; run 58, without the buffers, ended at
       -0.974 ns and at -1.12 ns after detailed routing.
     - grt logs of runs 56 to 60 (``grt: round N before repair``)
   * - B2
     - The fitted layer values leave the routed clocks far from the tree
       stage's estimate on run 52's tree: ``clk_core`` 3.184/0.473 ns
       estimated against 3.288/0.763 ns routed, most of the growth on the
       early side (pairing unit 1 and ring bank 3 about 0.22 ns earlier).
       The grouping by band fixes only the late net of about 0.08 ns.
     - high
     - Clock wires are estimated with a value fitted to the extracted clock
       trees of runs 52 and 58 (0.436 ohm/um, 0.148 fF/um; built). Re-timed
       on those trees it puts ``clk_bunch`` within 28 ps of its routed
       figures, but ``clk_core``'s latest register stays 78 ps (run 58) and
       274 ps (run 52) early, since routes round the macros and in the crowded
       cluster finder differ by net, not by length. The routed rebalancing of
       the first ECO round stays.
     - ``cts`` and ``eco`` logs of runs 58 and 61; ``make check-insertion``
   * - B3
     - The spare share bound of 1 to 2 % failed on run 54 at global route
       (2.03 %) and would end near 1.99 % on the final chip.
     - high
     - The extra groups of the central channel give way to a second group in
       the five densest tiles of run 52: 83 groups of 15 cells (built).
     - ``make check-utilization`` on the final chip; floorplan log of run 58
       (83 groups, 1,245 cells)
   * - B4
     - Nothing in the flow aims at the 0.08 ns hold at every input port that
       release 1.3 asks; run 52 had the SPI inputs at 0.04 ns at fast.
     - medium
     - The ECO repairs hold against minimum input delays 0.03 ns below the
       interface's, and ``make port-timing`` fails below 0.08 ns of hold at
       any input at fast (built).
     - ``make port-timing``, which fails on run 52's chip (SPI inputs at
       0.059 ns by its own reading)
   * - B5
     - A group has no delay cell for a hold fix, and only size-1 gates.
     - medium
     - Not built: the group mix is that of the mask patch with a buffer; a
       hold fix in a metal-only change takes the spare buffer and gates in
       series. No trial change on a routed chip has been made.
     - none yet
   * - B6
     - A spare clock gate hung on a root or branch net puts its flops about
       1 ns early, and one hung beside the latest registers puts them near
       3.5 ns; the specification did not say where one may hang.
     - medium
     - The specification says where a spare gate takes its clock: a leaf net
       whose registers arrive at least the gate's delay before the latest
       register (specified; no trial change has used one).
     - none yet
   * - B7
     - The extra groups of the central channel served 188 to 813 cells each on
       run 54, while tiles of the pairing band with 1,150 to 1,336 cells had
       one group.
     - low
     - The extra groups go into the five tiles that held the most cells in run
       52 (built, as B3).
     - ``check_floorplan`` (reach) on run 55
   * - B8
     - The fall-back after a stopped incremental route took any error for
       GRT-0183.
     - low
     - It handles GRT-0183 alone and stops on any other error (built). The
       router's state after the fall-back and the stage's repeatability at a
       fixed thread count are not tested.
     - grt logs of runs 55 to 57
   * - B9
     - Hold at sign-off was 0.050 and 0.056 ns on runs 52 and 38, with no
       margin over the 0.05 ns asked, and the setup repair on the global
       routes could remove hold cells.
     - low
     - The repair on the global routes keeps buffers (``-skip_buffer_removal``)
       and the ECO repairs hold to 0.07 ns (built).
     - sign-off ``slack`` of the next whole run
   * - B10
     - The root tree grouped by band adds buffers that switch in every idle
       cycle, about 0.035 mW, which would take idle power from 14.3 % to
       14.5 % (estimate).
     - low
     - Not built: bands with two first loads or fewer are not merged.
     - ``make check-power`` on the next routed chip
   * - B11
     - The gated-flop figure counted the 172 spare flops as ungated, and the
       clock tracing of the tree stage warned once for each spare tie.
     - low
     - The flop query of the flow leaves the spares out, and the power check
       counts them on a line of their own (built).
     - ``make check-power``; cts log of run 55
   * - B12
     - The specification asked for one post-route ECO round while the flow
       keeps two, and the second round is where the first round's changes are
       timed on extracted wires.
     - low
     - Both rounds stay until the routed clocks meet their target; the
       specification says so (built).
     - the run record of the next whole run
   * - B13
     - Utilization is projected near 59.0 % against the bound of 60 %.
     - low
     - The repairs on the global routes stop at 59.85 %, with the antenna
       diodes at the macro pins counted (built).
     - ``make check-utilization``
