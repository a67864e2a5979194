Tubesnout-CHEST design review
=============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same documents.
Each finding below is a concrete failing case that was worked through the plan.
The table gives its severity, the fix (or the reason for none) and the bench
run, check or flow run that covers it. Bench runs are the ``+test=`` entries of
the testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The result of the last pass of a symbol was copied out only at the start
       of the next pass, which never comes, so the covariance stream sent 871 of
       872 beats and the symbol never finished.
     - serious
     - The pass's last product loads each lane's result register with a valid
       bit. The gather closes a group by its own count of passes.
     - ``one_group`` (one group, then idle: eight words and TLAST arrive) and
       ``workload`` (symbol_cycles ends on the last beat)
   * - With 217 RBs the last group is RB 216 alone (12 residuals), but every
       pass read 24 words, so 12 stale words of an earlier group entered every
       sum.
     - serious
     - TLAST ends the last group on its twelfth beat. Passes keep 24 cycles and
       the products of words 12 to 23 are forced to zero. R is not scaled.
     - ``workload`` at 217 RBs, ``edges`` at 1, 2 and 256 RBs, bit-exact
   * - A start toggle with separately reset synchronizers produced a start that
       nobody issued after a core reset, and an APB reset restarted a running
       pass.
     - serious
     - Four-phase level handshake, request reset by ``presetn`` and
       acknowledge by ``rst_n``. The core reset is also synchronized into the
       APB domain.
     - ``resets``: ``rst_n`` alone after an odd number of starts and mid-pass,
       ``presetn`` alone mid-pass, a start in flight
   * - STATUS read right after a start returned idle, so a driver polling for
       idle issued a second start while the first was in flight.
     - serious
     - PENDING is set by the start write itself and falls only when the
       handshake is complete. A start while pending or during a core reset is
       refused with PSLVERR.
     - ``apb``: STATUS on the first access after a start, a start while
       pending
   * - With purely synchronous resets, TREADY stayed high for up to three
       cycles after ``rst_n`` fell, and after ``presetn`` rose a zero-wait
       access could complete while the APB logic was still in reset.
     - serious
     - Reset synchronizers assert at once. TREADY, TVALID and PREADY come from
       registers reset by the synchronized reset, and PREADY is low while the
       APB logic is in reset.
     - ``resets``: no transfer while a reset is asserted, an access in the
       first cycle after each reset
   * - The south row held three facing pairs, 259.5 um before halos, in a
       266 um core, with no room left for the lanes and the output stage.
     - serious
     - R0 and R1 move to the middle band at the west end, and the covariance
       lanes are placed just east of them. The smoother row starts about
       55 um in.
     - Floorplan check in CI (row widths with halos, pin sides, orientation)
       and the placed layout picture
   * - The kit's 256x256 model ORs writes into the old word and drives X when
       ``ce_in`` is low, and the 64x256 has no model. A hold register loaded
       two cycles after its read would take X.
     - minor
     - One project model for both sizes. The anchor read is repeated through
       a stall until the pair changes.
     - Every bench run uses the project models. ``stalls`` stalls the matrix
       stream at a pair change.
   * - A one-stage 17 x 10 interpolation multiply was estimated at about
       870 ps at SS, over the period.
     - minor
     - Two-stage multiply.
     - Placed timing at SS (run records)
   * - Every interpolation weight lies strictly between 0 and 1, and the
       smoothed value lies between R and S, so neither saturation can act.
     - minor
     - Built as required. The branches are excluded from coverage with this
       reason.
     - Coverage exclusions, ``k`` with full-scale inputs at k = 0 and 7
   * - The cell limit of 98,000 lets synthesis reach three times the estimate.
     - minor
     - None. 49,000 is an estimate and the limit a ceiling at twice it. The
       run table tracks the count against 49,000.
     - Run table and README
   * - Choosing C for the count nearest 49,000 could add lanes only to reach a
       size.
     - minor
     - None. C is set within 3 to 6 at trial synthesis and every lane
       shortens the symbol.
     - First synthesis record in the run records
   * - SRAM input hold at FF: the early clock tap shrinks to about 29 ps,
       leaving about 3 ps before clock OCV.
     - minor
     - Hold buffers at SRAM inputs are expected and allowed for.
     - Hold at FF in the whole sign-offs of runs 9 and 11, where every hold
       check was met (least slack +3.2 ps at the anchor inputs in run 9, and
       +6.8 ps at a scan input in run 11)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - With R as the new covariance and S as the stored one, R + (S - R) 2^-k
       at k = 0 returns the stored value for ever (a real of 100 then 900
       gives 100, 100, ...), and k = 7 hardly smooths.
     - serious
     - R is the stored estimate and S the new covariance. k = 0 passes S, and
       the first symbol after a start sends and stores S.
     - Model self-check (100 then 900 at k = 0 gives 900), ``k`` bit-exact at
       k = 0 and 7
   * - After ``rst_n`` alone in mid-slot the core stored the rest of the slot
       from RB 0, and a mid-symbol reset stored group 60 as group 0, so later
       slots and symbols stayed misaligned.
     - serious
     - TUSER marks the first beat of each slot and symbol. After a reset, a
       start or a stream error the stream discards beats until that mark.
     - ``resets`` (reset in mid-slot and mid-symbol, the next whole slot and
       symbol bit-exact), ``apb`` (stream errors)
   * - A start during live traffic had no defined point of effect: applied at
       once it cut a pass short, and waiting for idle could be held off for
       ever by continuous traffic.
     - serious
     - Each path adopts the new configuration at its next slot or symbol
       boundary, or at once if it holds none, and holds the next slot or
       symbol until then. PENDING stays set until both paths have switched.
     - ``restart`` (a start with a pass running and a symbol in progress,
       bit-exact before and after)
   * - A core reset in the window between the core taking a start and the
       acknowledge reaching the APB domain left the request high, so the core
       started again by itself after the reset.
     - serious
     - The core reset, captured asynchronously in the APB domain, clears the
       request and PENDING and sets START_LOST. After a reset the core must see
       the request low before it accepts one.
     - ``resets`` (``rst_n`` in several phases of the handshake)
   * - The asynchronous assertion of a reset reached TVALID, TREADY and PREADY
       in mid-cycle, inside the setup window of the neighbour that has no
       landing register.
     - serious
     - Two plain flops follow each reset synchronizer, so assertion reaches the
       logic and the ports only at a clock edge.
     - ``resets`` (no transfer from the third edge after ``rst_n`` falls),
       crossings in sign-off

Review of the compact outline
-----------------------------

The plan's compact outline (the same block laid out a second time in a die of
at most 52,600 um2, the plan's section Compact outline) was reviewed once more
against the budgets: area, pins, routes, timing and static drop. Findings 13
to 16 below are that review's. Runs and records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13. With both rows at the west end, the channels of A0/A1, R0/R1 and
       S0/S1 line up into one closed channel 220 um tall with about 3,100
       macro pins, whose only exit eastward is M6 over A1, R1 and S1. About
       2,200 to 2,350 nets were expected to leave it, and the band east of R1
       can't take the covariance lanes and the smoother logic at the placer's
       density.
     - serious
     - Three arrangements were taken to a trial global route, each judged at
       placement and global route: the plan's rows as drawn (kept), the west
       channel widened to 40 um, and the residual pair moved east so that the
       west channels open into the band. In the kept one the placer put most
       of the registers of interpolator lanes 0 and 1 and of the input stages
       in the west channel and spread the rest over the band, the east
       channels and the east strip, and 1,042 M6 tracks crossed the macro
       column.
     - Runs 14 to 16, ``runs/06_compact_floorplan.rst``: no gcell edge over
       the reserve, placed setup +5.9 ps, congestion maps and placement
       pictures
   * - 14. The derivative kept the wide outline's goals: aspect 1.19 to 1.21
       and a starting-utilization band of 52% to 62%, which no compact die
       meets.
     - serious
     - The compact limits hold only the die's width, height and area. The
       compact setup file holds its own starting utilization (65%), aspect
       (0.99) and the floorplan check's bands (62% to 73%, 0.95 to 1.03), with
       their reasons.
     - The compact sign-off's goals (die 228.636 x 230.040 um, 52,595.4 um2)
       and ``make check-floorplan OUTLINE=compact`` in CI; the check still
       fails on the planted turned macro in the compact sign-off's faults
   * - 15. The grid was to be designed from the wide die's drop map, which
       does not describe the compact placement, while VSS had only 0.30% of
       the 3% left for the SoC.
     - serious
     - The grid was designed from the drop map of the first compact layout.
       Its worst pins were at row ends in the macro channels, fed from one
       side only, so a strap of each net now stands within 3.0 um of every
       row end (ten straps added). Macro stacks stay at four columns.
     - Runs 17 and 18, ``runs/07_compact_grid.rst``: 2.03% on VSS before,
       1.11% (VSS) and 1.08% (VDD) after, in the compact sign-off's ir check,
       and the integration notes' compact section
   * - 16. The geometry figures of the plan were off: row ends, east strip,
       placeable area and the cells in the wide die's empty corners.
     - minor
     - Figures restated in the plan.
     - The compact floorplan script's printed rows (north and south rows
       179.59 um with halos, east strip 40.41 um) in ``runs/06_compact_floorplan.rst``

Review of the integration re-spin
---------------------------------

The plan's section Integration re-spin (drop, hold margin and spare cells
for release 1.2) was reviewed where the re-spin meets the flow, scan, the
clock tree, the sign-off checks and the budgets. Findings 17 to 20 below are
that review's. The runs are in ``runs/10_respin.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17. Spare flops with their clock pins tied and kept off the tree are
       unclocked registers, about 70 of them, and fail sign-off's
       constraint check in every mode and corner.
     - serious
     - Each spare flop's clock pin goes on its domain's port net before the
       tree is built, so the tree takes it as a leaf. Its D is tied low.
     - Run 26, both outlines: sign-off's ``constrained`` (no register clock
       pin without a clock) and ``slack`` checks in both modes, and the
       spare report's clock trace of each spare flop to its port
   * - 18. Spare flops kept off the chains fail the floorplan check, which
       compares all scan flops with those on chains.
     - serious
     - The stitching takes the spare flops with the others, by location, so
       each lies on the nearest chain of its domain and the balance includes
       it; no chain ends on one. The checks count spares apart.
     - Run 26, both outlines: the floorplan check (84 and 68 spare flops on
       17 chains) and the scan flush of every chain, in CI and in the
       sign-off's own checks
   * - 19. A register added by a later metal-only fix would be off the chains,
       and the nearest clock leaf to an APB fix could be a ``clk`` leaf,
       which would put the new register in the wrong domain.
     - serious
     - Spare flops are clocked by their own domain from the start, ``pclk``
       in the cluster at the APB registers, and are already on a chain of
       that domain, so a fix connects only D and Q.
     - Run 26: the spare report's table of clusters, domains, chains and
       clock nets, and the spare list in the integration notes
   * - 20. The hold settings missed +10.0 ps: the compact outline's aim gave
       +9.99 ps in sign-off (+10.71 ps in the flow's extraction), and the
       wide outline had no aim (+6.8 ps).
     - minor
     - Both outlines repair hold on the routed database below 11 ps, up to
       11 ps, which keeps the 0.7 ps spread between the flow and sign-off
       above +10.0 ps. The repair may not take setup under 10 ps.
     - Run 26: sign-off's least hold slack at FF, +11.7 ps (wide) and
       +10.5 ps (compact)

Review of the register fix
--------------------------

The plan's section Register fix in metal only (interface version 2 in
release 1.3) was reviewed where the fix meets the rest of the design and
its sign-off, without running a flow. Findings 21 to 24 below are that
review's. The runs are in ``runs/12_register_fix.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21. The base checksums had no source: taken from a tree that already
       holds the fix's scripts, the check would compare a rebuild with
       itself. The router's own database can't be the frozen start either,
       since sign-off's tools don't read it.
     - serious
     - The reference checksums come from a build of a clean clone of
       ``843f7ea`` by ``scripts/base_reference.sh``, committed with that
       script. ``make base-check`` holds the base to them and stops the fix
       when they differ. ``[frozen]`` starts from the base's final DEF.
     - Run 28: the reference build and the base builds of both outlines,
       equal in all seven files; the fault ``base_changed``; run 30: the
       frozen check of both fixed layouts
   * - 22. With ``rtl/`` and ``tb/`` at version 1, sign-off would compare the
       fixed netlist with version 1 and run the version 1 bench, which
       expects a K write of 0xFFFFFFFA to give k = 2, INFO's version 1 and no
       STATUS bit above 9, and the new logic would never be exercised.
     - serious
     - Each fixed layout's configuration names the version 2 design file,
       which lists the patched RTL, bench and model that make writes under
       ``build/v2/`` before any sign-off run of it, CI included.
     - CI's ``v2-function`` and ``v2-compact-function`` steps; run 30: the
       whole sign-offs of both fixed layouts (``bench``, ``gatesim``,
       ``rtl``, ``equiv``, coverage and mutants on version 2)
   * - 23. ``prdata[10]`` was listed as an allowed constant output, and an
       allow entry that matches nothing fails the structure check. A
       constant port may also have no port buffer.
     - minor
     - The fixed layouts' configurations list no ``prdata[10]``. The port
       already had a port buffer fed by a tie cell, so the fix moves that
       buffer's input to the new read term; no spare buffer is needed.
     - Run 30: sign-off's ``structure`` and ``electrical`` checks on both
       fixed layouts
   * - 24. The estimate of 10 to 40 gates was low (about 22 to 48), while the
       ``apb`` and ``ctrl`` clusters hold 24 gates with four NOR2. The K
       refusal term of PSLVERR must not reuse the K write enable, which
       holds PREADY and ``pstrb[0]``.
     - minor
     - The gates are counted by kind before mapping (22: 12 NOR2, 6 NAND2,
       3 INV, 1 OAI22, with the RB_COUNT check's strobed bits 31:9 reused),
       and the clusters are taken in the spare report's order of distance.
       The refusal uses the write phase and ``hit_k``.
     - Run 30: the mapping tables and the spare reports of both fixed
       layouts (four clusters each)

Review of the low-power spin
----------------------------

The plan's section Low-power spin of the compact outline (release 2.0) was
reviewed against the requirements, the plan and the landed project, without
running a flow. Findings 25 to 29 below are that review's. The runs are in
``runs/14_low_power_spin.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25. The port budgets count from the mean clock arrival at the
       registers, to which the SoC balances its tree (293.5 ps at SS in the
       compact layout). Added gates lengthen gated branches and fewer
       buffers shorten others, and nothing bounded the arrival. About 6 ps
       later at FF would take the detector TREADY inputs under the +10 ps
       kept for the SoC; earlier would eat their setup at SS.
     - serious
     - The tree is balanced at its root to the figure that puts the arrival
       after routing on release 1.3's (``lp/clock_balance.tcl``), and
       ``make arrival-check`` extracts the final DEF as sign-off does and
       fails beyond 5 ps at SS, TT or FF, or with a port register more than
       30 ps off the mean.
     - Run 38: ``make arrival-check`` (+1.2, -1.0, -2.3 ps); the fault
       ``arrival_shifted``; the clock table of the integration notes
   * - 26. The spin's configuration had only the power goal, so a spin at
       +9 ps of hold at FF and 2.5% of drop would pass sign-off's own bars,
       and the metal-only targets of 1.3 read as no cell added.
     - serious
     - ``signoff/chest_lp.toml`` carries goals of ``power_mw`` at most 90.0,
       ``hold_slack_ns`` at least 0.010 and ``ir_drop_pct`` at most 2.0,
       and no metal-only goal.
     - Run 38: the goals and ``ir`` items of the whole sign-off (power open
       in ``tb/pending``)
   * - 27. The plan counted ten instantiated gates. There are 53 over 5,344
       registers, so inferred gating reaches at most the other registers
       with an enable, less those that load in every cycle.
     - minor
     - The count is corrected, and the levers are ordered from the measured
       breakdown and the count of registers by kind.
     - The plan's tables of power by unit and registers by kind (release
       1.3's release run); runs 33 to 35 and 38 by part
   * - 28. Only release 1.2's base had checksums, and the spin changes the
       synthesis script that rebuilds the version 2 netlist, so a change
       reaching release 1.3's files would go unseen.
     - minor
     - ``eco/release_checksums.txt`` holds the sums of the version 2 netlist
       and both fixed layouts, from a build of a clean clone of ``e7c7299``.
       ``make release-check`` compares both releases, and the spin's
       settings sit in files and variables that the 1.2 and 1.3 builds do
       not read.
     - ``make release-check`` on the reference build, on release 1.3's
       release build and on this tree's rebuild; the fault
       ``release_changed``; the release run of 2.0
   * - 29. Power recovery "after hold is fixed" could run after the last
       hold repair on the routed database, where smaller cells speed their
       drivers' neighbours and nothing restores hold.
     - minor
     - Power recovery runs among the repairs on the global routes, before
       detailed routing, and the ECO stage's hold repair to 11 ps stays the
       last change.
     - The stage order of ``lp/layout.tcl``; run 38's hold at FF in
       sign-off

Review of the gated SRAM clocks
-------------------------------

The plan's section Low-power spin with gated SRAM clocks (release 2.1) was
reviewed against the requirements and the whole plan, by working reads,
writes, stalls, the smoother's read-modify-write, the residual swap, resets
and scan shift through the gated SRAM clocks, without running a flow.
Findings 30 to 33 below are that review's. The runs are in
``runs/16_gated_sram_clocks.rst``; run 47 is the spin signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30. The SRAM clock pins are tapped 40 to 90 ps ahead of the register
       leaves at SS (about 29 ps at FF), which is the macro inputs' hold
       budget. A gate balanced as an ordinary sink takes that advance to 0,
       and a gate behind release 2.0's tap takes its own delay off it, so
       about 2,650 macro inputs would lose up to 29 ps of hold at FF.
     - serious
     - Each gate stands beside its macro's clock pin and drives it alone.
       Its clock pin is hung after the tree is built, outside the
       balancing, on a tap through a buffer; tap, buffer and gate sizes are
       chosen by trial so that the pin keeps release 2.0's lead ahead of the
       registers' mean arrival at SS and FF (``lp/layout.tcl``,
       ``flow/macro_clocks.tcl``), and the ECO stage trims them on the
       routed database (``lp/macro_clock_trim.tcl``). ``make
       arrival-check`` holds each pin within 5 ps of
       ``lp/macro_clock_reference.txt``. The enable is timed to the gate's
       edge, and the slack report gives its slack.
     - Run 47: ``make arrival-check`` (every pin within 4.49 ps at SS and
       3.40 ps at FF); the fault ``macro_clock_shifted``; sign-off's hold
       at FF of +10.7 ps and its gating checks at SS; the slack report's
       SRAM gate enables (+147.3 ps setup at SS, +128.8 ps hold at FF, no
       path from a port); the fault ``gate_enable_port``
   * - 31. An enable on the covariance lanes' stages, stuck at 1 by a
       mutant, makes them load in every cycle as in release 2.0, which the
       locked bench passes, and it changes no RAM pin. Read as the
       residual's valid, the same enable would add word 11's product twelve
       more times in the last group of a 217-RB symbol, because the
       one-cycle accumulate has no enable.
     - serious
     - The lanes keep their registers. Only the anchor write data register
       gets a hold enable (``eco/power_write_data.patch``), whose stuck-open
       mutant changes only RAM pins while idle.
     - Run 47: the mutants (2 of 2 items) and the bench (14 of 14) of the
       whole sign-off on the patched RTL, and ``make busy-proof`` for the
       one survivor, the engine's busy term
   * - 32. The plan named the kit's SRAM model for the unknown read data
       after an idle edge, but the project never compiles the kit's models,
       and behind a gate the project's model never sees an edge with the
       chip enable low, so no run of the new RTL reaches the unknown case.
     - minor
     - The plan names the project's model. The patch changes no logic that
       takes an SRAM's read data, so version 2's runs on the ungated clock
       keep showing the read latency rule, and the spin's runs show the
       gated case.
     - CI's version 2 bench runs (``signoff/chest_eco.toml`` and
       ``signoff/chest_compact_eco.toml``, ``--only lock,design,bench``);
       run 47's bench, gate-level simulation and four-state check
       (``make xcheck``) on the patched RTL
   * - 33. The estimate took about 1 mW from the lanes idling between
       symbols. At C = 6 a residual macro is accessed at most 58.3% of the
       cycles, and the measured 57% shows the lanes busy in about 98% of
       the workload, so that saving is not there.
     - minor
     - The lanes' change is dropped and the estimate restated as about
       69.6 mW. The duties are given against their ceilings at C = 6.
     - The power by unit of runs 47 and 48 against run 38 in
       ``runs/16_gated_sram_clocks.rst``

Faults found after release 2.1
------------------------------

Findings 34 and 35 were found in RTL simulation of interface version 2, with
and without the power patches, at C = 6 and C = 3. Both are in every release
from 1.0 to 2.1. Findings 36 to 39 were found while their fix was laid out.
The plan's section Start and status fix (releases 1.4 and 2.2) gives the fix,
and the runs are in ``runs/18_start_fix.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34. A start waits for a held symbol (or slot), and the next TUSER
       beat ends it as an error. The beat opened the new symbol under the
       old N and k in the same state, so ``busy`` never fell between the
       two, and a new N with fewer groups (or RBs) ends every later symbol
       in an error again: PENDING stays 1 and STATUS reads 0x217, or an
       anchor slot is lost.
     - serious
     - The beat is written as the new unit's first, and the path parks in
       HUNT, which is not busy, with a new flag register set (``parked``,
       ``opened``) until it adopts. The restart then resumes the unit, and
       ready opens a cycle later.
     - ``held_start`` (a slot and a symbol held, each ended by the first
       TUSER beat under N = 4), bit-exact
   * - 35. The six status synchronizers of the APB registers were cleared by
       the APB reset too, so the first access after it read CORE_READY and
       ARMED as 0, and a start there got PSLVERR, though the core ran.
     - minor
     - The six follow the core reset alone. The acknowledge keeps both
       resets, so PENDING still reads 0 after an APB reset.
     - ``apb_reset_status`` (a STATUS read and a start across the end of
       an APB reset, at two phases)
   * - 36. Laid out anew, the spin met every target but its SRAM clock pins,
       up to 11.6 ps from release 2.0's at FF, because the tree builder
       gave a shallower tree on the new placement, whose taps could not give
       the pins' ratio of FF to SS delay.
     - serious
     - The fix is an ECO on release 2.1's routed layout, which keeps its
       placement and clock tree.
     - Runs 50 and 51 (new layouts) against run 62 (the ECO)
   * - 37. On spare cells alone the new gates lie up to 81 um from the
       anchor store's registers in the wide outline, whose nearer spares
       release 1.3 took, and setup missed by 365 ps on the slot's next
       state. The residual buffer's next state missed by 27 ps on the spin.
     - serious
     - The gates are added as new cells beside the registers they feed,
       whose last gate is a single cell behind the late old next state. A
       spare flop takes each new register, so it stays on its scan chain.
     - Runs 52 to 54 (spares alone) against runs 55 to 64: setup met at
       SS in each layout
   * - 38. A fourth state code for the parked symbol made the residual
       buffer's unused code 3 reachable, which release 1.3's wide netlist
       treats as a don't-care: sign-off's equivalence found ready differing
       from the patched RTL's netlist in that state.
     - serious
     - Each path parks with a flag register, and the state registers keep
       their old codes.
     - Run 56's sign-off (equivalence failed) against run 59's
   * - 39. The fix's gates loaded the anchor store's TVALID net with a wire
       to the store's registers, and on the compact outline its ready path
       became the worst, at +10.5 ps in the flow and +17.9 ps in OpenSTA on
       the hand-off views, whose old gates the two timers see 7.3 ps apart.
       The views check failed.
     - minor
     - Each stream input reaches the new gates through a buffer of its own
       beside its driver, and the last cell before each register is SLVT.
       The compact fix's worst path is the base's again.
     - Run 60 against runs 61 and 64: the views check within 1.1 ps
   * - 40. The start and status fix parks the unit that a TUSER beat begins
       in HUNT, which is not busy, so that the path adopts. The core
       control registered SLOT_BUSY and SYMBOL_BUSY from the same busy
       terms, so both fell for two ``clk`` cycles across the beat, and a
       STATUS read whose synchronizer sampled that window showed the path
       as holding nothing (0x117, and 0x20F or 0x70F) while it held a unit.
       No data and no adoption was wrong.
     - minor
     - The anchor store and the residual buffer bring out their flag
       registers, and the status registers take the busy term or the flag.
       The adoption still reads the busy term alone.
     - The status sweep of ``held_start`` (STATUS read back to back across
       the beat at 40 phases of ``clk`` against ``pclk``, both paths)
