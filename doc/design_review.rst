Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it, each working concrete cases through it. A
second reading of the plan added R2-1 to R2-5, and R3-1 was raised against
the frozen RTL. The plan of release 1.1 (the ``STAT_STALLS`` counter, added by
ECO) had the same review, which gave E1-1 to E1-5, and so did the plan of
release 1.2 (power and area recovery), which gave PR-1 to PR-5,
and the plan of release 1.3 (spare cells), which gave SC-1 to SC-4. Each row gives the failing case,
its severity, the fix now in the specification or the reason for none, and the
run or test that covers it. Bench runs are named by their plusargs
(``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - At full rate the skid buffer holds the beat on the port. If an SRAM read
       in flight became a fifth beat after ``out_ready`` falls, an amplitude
       would be lost whenever ready stays low four cycles or more.
     - Every SRAM read lands in an ungated capture register with a valid bit.
       The four skid entries hold the port beat and the three steps after the
       fall.
     - ``test=backpressure``, the skid buffer's overflow assertion, and the
       beat-by-beat comparison.
   * - DR-02
     - serious
     - A core reset while ``out_ready`` is low never reaches the gated flops,
       because every tile clock gate is closed.
     - The synchronized reset is pipelined on ungated registers, forces every
       clock-gate enable on and overrides the advance enable. It is held for
       at least eight core cycles.
     - ``test=core_reset`` (reset with ``out_ready`` low), the four-state
       Icarus run.
   * - DR-03
     - serious
     - A lookup between the two AHB writes of an entry, or at the same moment
       as one, reads a mixed entry.
     - The low half waits in a fabric register, and the high-half write
       commits all 64 bits in one write after the core has stopped lookups.
     - ``test=rewrite``: every block equals the model with the old or the new
       entry.
   * - DR-04
     - serious
     - A two-flop release synchronizer on HRESETn keeps the slave in reset
       when the master's first transfer arrives, and the transfer is lost.
     - ``fab_rst_n`` releases the fabric logic on its own edge; only its copy
       into ``core_clk`` is synchronized.
     - ``test=fab_reset``: a write and a read-back in the first cycle after
       the release.
   * - DR-05
     - moderate
     - ``k1 = 130`` reads the reciprocal table outside 1 to 128, and the model
       and RTL disagree.
     - Entries are cleaned at lookup in the RTL and the model alike, and
       counted.
     - ``test=dirty``, with ``STAT_CLEANED`` checked.
   * - DR-06
     - serious
     - If the branches took the preload at the group start, they would spend
       the old block's position 127 on the new block's state.
     - Level-1 takes the preload at visit 0 and the branches at visit 1; the
       next load waits until after visit 1.
     - ``test=varied`` and every model comparison.
   * - DR-07
     - serious
     - A read issued just before a freeze is captured on a gated edge and
       replaced on resume by whatever the SRAM then shows.
     - Ungated capture registers with valid bits, as for DR-01.
     - ``test=pulses``: single-cycle ready pulses at every phase.
   * - DR-08
     - moderate
     - With block state moving through the stages, one clock gate cannot hold
       one slot's branch state.
     - Per-slot banks, read in S1 and written in S5, each behind its own clock
       gate.
     - Model comparison in every run, and mutants.
   * - DR-09
     - moderate
     - A receiver that waits for ``out_valid`` before raising ``out_ready``
       deadlocks at start-up.
     - The interface document states that ``out_ready`` must not depend on
       ``out_valid``.
     - ``test=ahb`` holds ``out_ready`` low for a long time after reset, then
       raises it.
   * - DR-10
     - serious
     - Side columns of 20 um do not fit a 16.7 um SRAM with its halo, hold
       buffers, pin-side logic and the clock trunk.
     - The side columns are sized from their contents and the tile aspect is
       solved for the 1.6:1 die.
     - The first floorplan of both levels and the floorplan check in CI.
   * - DR-11
     - moderate
     - The tile's flops alone take most of the first area estimate.
     - The estimate starts from the flop count, and the tile outline follows
       from the cell area after scan insertion.
     - The first synthesis (``runs/``).
   * - DR-12
     - moderate
     - The size limit allows twice the planned cells, so a large error passes
       unseen.
     - None needed: the limit is a ceiling. The cell report tracks each level
       against 21,000 and 14,000, and W is set to bring the total nearest
       182,000.
     - Cell counts in ``runs/`` at each synthesis.
   * - DR-13
     - moderate
     - A branch S1 with the select, the table lookup and the multiply takes
       860 to 925 ps.
     - The branch reciprocal is looked up in S5 of the previous visit and
       kept in the bank.
     - Placed timing of ``dm_tile`` at SS.
   * - DR-14
     - minor
     - The reset synchronizers need an asynchronous clear, which no ASAP7 scan
       flop has.
     - They are the only flops outside the chains.
     - The scan chain report and the shift simulation.
   * - DR-15
     - minor
     - A core reset during a status read's acknowledge can return a counter
       being cleared with OKAY.
     - The fabric side returns ERROR if the core was seen in reset at any
       point of the handshake.
     - ``test=status_reset``.
   * - R2-1
     - serious
     - With ``out_ready`` low the whole core is frozen. A table write, status
       read or read-back that waits on the frozen core hangs the bus, and
       software may need that bus to bring up the receiver.
     - The core side of the handshake runs on ungated ``core_clk``, grants a
       commit once no lookup is outstanding, and reads back through its own
       capture register.
     - ``test=ahb``: every access kind while ``out_ready`` is held low.
   * - R2-2
     - serious
     - Port budgets taken from the clock pin leave almost nothing for an
       output after 400 to 500 ps of insertion; taken from a balanced clock,
       they put a latency requirement on the neighbours that nobody states.
     - Port budgets count from the mean clock arrival at the port registers,
       and the integration notes give that latency per corner as a
       requirement on the framer and encoder clocks.
     - Sign-off timing of ``dm_top`` (port budgets against the mean arrival)
       and ``doc/integration.rst``.
   * - R2-3
     - serious
     - A core reset in mid-frame flushes the partial frame; a framer that
       carries on with the next beat shifts every later frame.
     - The first beat taken after a core reset is beat 0 of a frame, and the
       framer must abandon its partial frame when ``core_rst_n`` is asserted.
     - ``test=core_reset`` (reset in mid-frame, then eight resets with no
       beat taken or delivered while ``core_rst_n`` is low).
   * - R2-4
     - serious
     - HRESETn asserted asynchronously inside the setup window of a granted
       table write can leave a partly cleared entry.
     - The fabric's internal reset asserts through a two-flop synchronized
       copy and releases on the pin.
     - ``test=fab_reset`` (assertion at a random phase, mid-transfer),
       ``test=fab_reset_commit`` (assertions spread over the wait states of
       a ``TABLE_HI`` commit).
   * - R2-5
     - serious
     - Fields longer than 128 bits pass cleaning while the field buffers hold
       128, so the model and RTL part from bit 128 on.
     - Each field length is clamped to 128 before the 250-bit frame limit, in
       the RTL and the model, and counted as cleaned.
     - ``test=dirty`` and the model's cleaning tests.
   * - R3-1
     - minor
     - Raised against the frozen RTL. Bit ``W`` of the broadcast reciprocal
       is set only in ``r(1)``, which only a forced step would use, and no
       tile reads it. The top still keeps a distribution register for it and
       a wire to eight tile pins, and the tile's sign-off carries an
       unread-input allowance.
     - ``bc_recip`` and the reciprocal table are ``W`` bits wide, and the
       table's entry for ``n = 1`` holds 0 (specification, Binary matcher
       arithmetic). The allowance is gone.
     - The model's reciprocal tests, every bench run, and the tile's
       sign-off with no unread input allowed.
   * - E1-1
     - serious
     - The new clock gate hung on a register leaf with its 32 flops straight
       on its output (about 15 fF): about 92 ps from CLK to GCLK and a 174 ps
       edge at SS, against a 60 ps limit at TT, and the new flops arriving
       92 to 160 ps after the rest, close to the 595 ps insertion limit.
     - The gate is tapped on the net of the four existing counter gates, and
       below it the ECO copies the fourth counter's leaves (at most 15 sinks
       each), so the new flops arrive with the old counters.
     - The ECO configuration's sign-off clocks and electrical checks; the flat
       skew and insertion script on the ECO's routed netlists at SS and FF.
   * - E1-2
     - moderate
     - The 32 counter flops join the one chain that passes the counters, which
       grows to 327 flops against 295 for the others: the chain shares no
       longer differ by at most one, and the scan shift run reads the 1.0
       chain lengths.
     - The 33 new flops are spread over chains 0 to 7, four or five each, and
       the ECO writes its own chain report.
     - The target check and the scan shift run through all nine chains on the
       ECO's netlist and chain report.
   * - E1-3
     - moderate
     - Signed off by its configuration alone, the ECO leaves flat timing, the
       flat clock tree, the chains and the four-state reset unjudged. The new
       event register is fed from ``out_ready``, like the registers that read
       -9.4 ps of flat hold at SS in 1.0 before the ECO stage's flat hold
       correction.
     - The project's own scripts run on the ECO's final netlist, parasitics
       and chain report, and the ECO's hold repair carries the 1.0 flat hold
       correction.
     - ``make signoff``'s own checks on the ECO's database (flat hold at SS
       and FF).
   * - E1-4
     - minor
     - The 1.0 final database has a filler in every free site, so with every
       cell locked the new cells find no legal site.
     - The fillers are removed before placement and put back by the finish
       stage.
     - The ECO's placement, and the finish stage's free-site check.
   * - E1-5
     - minor
     - An event register added only if routed timing needs it is RTL: found
       after routing, it means a new patch, synthesis, transfer and route, and
       the lag stated in the interface description and checked by the bench
       changes.
     - Exactly one event register and a one-cycle lag, settled in the
       interface description. ``STAT_BLOCKS``'s increment already makes the
       same trip across the die in one cycle in 1.0.
     - Setup of the ECO's routed database; the bench's exact count after
       traffic settles.
   * - PR-1
     - serious
     - The top's padding target moved from the tiles' latest flops into the
       tiles' range (158.5 to 210.3 ps after a tile's pin). The flat skew of
       68.6 ps in 1.1 is already the top's own spread, so lowering the padded
       branches by 22 to 74 ps gives a skew of 80 to 132 ps against 100 ps.
     - The target stays at the tiles' latest flops, as release 1.1's tree
       stage measured them, and the saving comes from the cells: BUFx6f
       register trees, sized chain ends, the tile's tree in BUFx6f. The
       tile's insertion to its latest flop stays within a few ps of 1.1's
       (+1.9 ps in the SS view).
     - Flat skew and insertion on the 1.2 routed netlists at SS and FF
       (``make own-checks``); the tree stage's arrival report
       (runs/power-recovery.rst, Tile tree and Top padding). In the release
       build of ``290d12a``: 67.9 ps at SS and 53.2 ps at FF, insertion
       499.3 ps.
   * - PR-2
     - serious
     - The port budgets and the integration notes count from the mean
       arrival at the top's registers (442.9 ps at SS, 271.2 ps at FF for
       ``core_clk``). Nearly every top register is padded, so a move of the
       target moves the mean by about as much, and sign-off, which budgets
       from the new mean, would not see it.
     - Goals on sign-off's ``clock_arrival_*_func_SS_ns`` and ``_FF_ns``
       figures for both clocks, within 5 ps of 1.1's. The padding keeps 1.1's
       tile stage and round targets, since the 1.1 flow on the 1.2 top
       padded the tiles by two stages and moved the mean 30 ps.
     - The goals in ``signoff/dm_top.toml``; in the release build of
       ``290d12a`` 445.1 / 266.6 ps (``core_clk``) and 140.6 / 82.6 ps
       (``fab_clk``), ``goals`` 15 of 15.
   * - PR-3
     - moderate
     - The top's ``power_mw`` holds eight tiles and the SRAMs, so cheaper
       tiles alone could meet its target while the top's own cells grow.
     - A goal on ``power_mw - macro_power_mw`` at 95% of its baseline. That
       baseline is 4.614 mW, not the plan's 21.15 mW, which summed the
       instance table with the SRAMs' Liberty power in it.
     - The goal in ``signoff/dm_top.toml``; 4.2287 mW in the release build
       of ``290d12a``.
   * - PR-4
     - moderate
     - The tile's 8.14 mW came from the bench before the STAT_STALLS patch,
       whose workload run ends with one more register read, so an unchanged
       tile reads less power against it.
     - The baseline is the 1.1 databases measured again with the testbench of
       1.2 and the 1.1 power settings (tile 8.1231 mW, top 99.139 mW,
       workload 3,396.627 ns), and a goal holds the workload time.
     - runs/power-recovery.rst, Baseline; the ``workload_ns`` goals.
   * - PR-5
     - moderate
     - Folding the ECO in leaves the old releases checked beside the new
       lock, the fault of an event register that counts ``~out_ready`` alone
       without its patch, and a pin comparison that a LEF cannot feed with
       the core outline.
     - Old releases are rebuilt from clean checkouts of their commits. The
       fault is a patch on the folded RTL in ``signoff/dm_top.toml``. Each
       level's ``[frozen]`` table keeps ports, pins, pin order and outline
       against a DEF of the 1.1 interface in ``signoff/interface/``, which
       ``scripts/interface_def.tcl`` wrote from the 1.1 final databases.
     - ``faults`` in the top's run; ``frozen`` at both levels (1 of 1 and
       4 of 4 in the release build of ``290d12a``).
   * - SC-1
     - serious
     - Ungated spare flops on the trees need delay chains of their own to
       meet the gated branches, about 0.15 mW a tile and 1.21 mW for the
       top's eight tiles, against 0.75 mW of room. Unbalanced, they arrive
       about 190 ps early and the flat skew passes 100 ps.
     - The spare flops sit behind a clock gate of their own, shut in
       functional mode. The budget is eight times the tile's rise plus the
       top's own rise within 0.75 mW, checked at the tree stage first.
     - Tree-stage estimates in runs/spare-cells.rst, Tree stage; the power
       goals of the clean build of ``ebcd004`` (tile 7.4924 mW, top 93.844 mW, top's own cells 4.3642 mW; the first build's own cells missed at 4.3927 mW after a clock trim).
   * - SC-2
     - serious
     - 1.3 rebuilds every leaf and padding chain, while the ``core_clk`` FF
       mean is 0.35 ps inside its goal, and the ``out_ready`` setup of +2.7
       ps counts from the SS mean.
     - The top's spare gates hang on their regions' register trees. The
       padding targets are derived again on the 1.3 placement and the means
       judged before the clean build. No island among the skid buffer's
       cells.
     - runs/spare-cells.rst, Mean arrivals (the targets moved 3.5 ps
       earlier); the mean arrival goals and setup in the clean build's top
       run of ``ebcd004`` (SS 444.9 ps, FF 271.4 ps, setup +19.0 ps; the first build's SS mean missed at 456.5 ps); ``spare_keepouts`` in the spare check.
   * - SC-3
     - moderate
     - The tie repair after the stitching splits every tie that is not
       ``dont_touch``, one per load, 504 tie cells more in the tile. Islands
       made after the stitching leave their flops on no chain.
     - Islands are made after global placement and before the stitching,
       with ties and tie nets ``dont_touch``.
     - ``spare_ties`` and ``spare_flops`` of the spare check on both final
       databases, and its ``split_tie`` fault; the cell area goals.
   * - SC-4
     - moderate
     - About 16 islands cannot put every top cell within 25 um: the central
       channel needs 7 and the side strips 11 more.
     - The top's count follows from its placed cells.
     - ``spare_islands`` and ``spare_reach`` of the spare check (21 islands, 7 in the channel and 14 in the strips; 24.8 um when placed, 52.9 um on both builds' final databases at the padding chain of the north-east SRAM's clock buffer); in release 1.4's build 25 islands and 24.38 um on the final database.

Building release 1.3 found seven more faults in its plan and flow, each fixed in
doc/specification.rst (Release 1.3: spare cells) or in the flow
(doc/clocking.rst for SC-9 and SC-10), with the run that showed it in
runs/spare-cells.rst:

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SC-5
     - serious
     - With the spare gate's enable tied low, the timer takes its output
       for a constant in both modes, and the spare flops and their chain
       neighbours are unconstrained (30 endpoints in each mode).
     - The enable comes from the first spare flop's QN, whose D is tied
       high, so the gate shuts after at most one edge.
     - ``constrained`` at both levels; ``spare_flops``.
   * - SC-6
     - serious
     - As sinks of the tree builder, the spare gates got delay buffers
       ahead of them in the tile and leaves of their own at the top, all
       toggling, and hold repair grew on the chain into late spare flops.
     - The gates hang on the register trees after they are built, and the
       buffers that bring the flops into the other flops' range stand
       behind the gate.
     - runs/spare-cells.rst, Tree stage; the power goals.
   * - SC-7
     - serious
     - With flops in every island, both levels' tree stages came out over
       the 1.2 cell area left for the spares (islands of 2.04 um2, not
       1.85).
     - Flops in alternate islands, and at the top only near registers.
     - The cell area goals.
   * - SC-8
     - moderate
     - The top's column channels hold repeaters and a few cells that no
       island may reach, since none may stand there.
     - The reach counts those cells apart and gives their distance.
     - ``spare_reach``.
   * - SC-9
     - serious
     - The top's padding took each branch's latest sink from every sink
       below it, the flops behind a spare gate included, so each leaf that
       carries a spare gate stayed a stage short. Those leaves held the
       top's earliest flops (438.7 ps at SS), the ECO stage's flat skew
       estimate passed 80 ps, and its clock trim of 96 buffers broke three
       top goals in the first clean build.
     - A branch's latest sink leaves out the flops behind spare gates; those
       are padded behind their gate.
     - runs/spare-cells.rst, Second attempt (``no trim: the estimate is
       within 80 ps``, 74.5 ps); ``reports/7_eco_clock.rpt`` of the clean
       build.
   * - SC-10
     - serious
     - The routed ``core_clk`` mean does not follow the global routes that
       the padding aims on: two trees of one placement that differed in a
       few chains read 450.1 and 453.6 ps at SS routed, the second over its
       goal, after 477.1 and 472.5 ps on global routes.
     - The ECO stage's last step swaps clock buffers of the top's own
       branches from LVT to SLVT, of the same footprint, until the SS mean
       reads 445.0 ps, with floors on setup, hold and the FF mean.
     - runs/spare-cells.rst, Second attempt; the mean arrival goals of the
       clean build's top run; ``reports/7_eco.rpt``.
   * - SC-11
     - moderate
     - The equivalence proof left the second spare flop of most islands
       undecided, since no register of the synthesised netlist matches it
       and its gate's enable comes from the first.
     - ``[[inserted]]`` holds each spare gate's enable at 1 in the compare,
       so each spare flop takes its tied D; no function pin reads either.
     - ``equiv`` at both levels; ``spare_nets`` and ``spare_flops``.
