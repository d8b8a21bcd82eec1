===============
Design review
===============

The plan was reviewed by reading it against the requirements and working concrete cases through it, once (R1 to
R14) and again after those fixes (S1 to S5), and the change of architecture that followed was read the same way (A1).
Each ``+test=`` name in the last column is a run of the project's top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A trigger started once (now - window end) reached GUARD, but a hit is written only after its trailing edge, up
       to MAX_WIDTH after its leading time. A hit 16 units before the window end with a width of 400 was written after
       its channel had been scanned and was missing from the event.
     - serious
     - A trigger starts once the signed (now - window end) is at least MAX_WIDTH + GUARD.
     - ``+test=window``
   * - R2
     - With LATENCY below WIDTH the unsigned (now - window end) wrapped to nearly 2^20, so the trigger started before
       its hits existed. After a time reset or a long ``out_ready`` hold, stale hits compared as past the window end
       and blocked their channel for up to 409.6 us.
     - serious
     - Every order test is a signed 20-bit difference, a hit 2^18 units old is always freed, and a time reset empties
       the rings and marks the queued triggers.
     - ``+test=window``, ``+test=time_reset``, ``+test=backpressure``
   * - R3
     - The header needed 34 bits (tag, 12-bit event ID, 20-bit time). A second header word made an event take N + 3
       cycles.
     - serious
     - The header carries trigger time bits [19:4], since ``now`` advances by 16 a cycle.
     - Word checks in all runs, ``+test=workload`` (event_overhead_cycles)
   * - R4
     - With one set of event banks, lane 3 could refill its bank only after the packer had read it, so each event was
       followed by a whole scan (19 cycles or more with 16 busy channels). Back-to-back triggers of 8 hits kept the
       output busy about 34% of the time.
     - serious
     - Two sets of scan results alternate, so the scan of trigger k+1 overlaps the output of event k.
     - ``+test=backpressure`` (back-to-back queued triggers)
   * - R5
     - At full rate the derandomizer never drains, so each engine stall stays in it. A trailing edge that met an
       expired head held the engine two cycles for the SRAM read, and fifteen such cases lowered ``hitN_ready`` and
       put all later hits past the 7-cycle hit path.
     - serious
     - The head and next timestamps are kept in flip-flops, an expired head is passed over in the same cycle while
       port 1 prefetches, and the engine holds only after two lost trailing edges on one channel. GUARD covers the
       lateness plus (7 + DERAND_DEPTH) cycles.
     - RTL assertion on the 7-cycle hit path, ``+test=edges``, ``+test=workload`` (hit_stall_cycles)
   * - R6
     - The path from the 16:1 head-copy mux through the 20-bit subtract, the width compare and the hold logic came to
       12.0 ns with OCV, against 11.45 ns available at ss (about -0.55 ns).
     - serious
     - The channel's state is selected a stage earlier, from the derandomizer's output register, with a bypass from
       the previous write-back.
     - Placed timing at ss
   * - R7
     - A core reset during a register access let the acknowledge already in the ``clk_reg`` synchronizer reach
       ``reg_ack`` while the core was in reset. The core then repeated the access, and each later access was
       acknowledged by the previous one's pulse.
     - serious
     - The core reset is synchronized into ``clk_reg`` and clears the acknowledge path. Both resets last at least
       400 ns, and no register has a side effect on read, so a repeated access is harmless.
     - ``+test=reset_core``
   * - R8
     - The register inputs may settle 40 ns after the ``clk_reg`` edge, but the core sampled address and data 26 to
       38 ns after the request. A request in the first cycle after ``rst_reg_n`` rose reached the core while the
       ``clk_reg`` side was still in reset.
     - serious
     - Every register-port input is registered on ``clk_reg`` at the port, and only the registered request is
       synchronized. The request flop is held in reset by the synchronized ``rst_reg_n``.
     - Bounded crossing in the SDC, ``+test=reset_reg``
   * - R9
     - The hit-buffer row was flush with both core edges, although the 512x32 macro has pins on its west, east and
       south faces, which then faced the boundary. The ``clk_core`` pin sat beside hit buffer 0, not at the middle
       channel.
     - serious
     - The outer hit buffers are inset at least 20 um, the channels between them are at least 50 um wide, and
       ``clk_core`` is placed at the height of the middle channel.
     - Floorplan check script
   * - R10
     - The locked cell limit of 72,000 lets a synthesis of up to 108,000 cells pass, three times the planned 36,000.
     - serious
     - None. The limit stays as locked, as a ceiling against a runaway synthesis. The size is held by the project's
       own cell count and the DERAND_DEPTH setting.
     - Cell count of the first synthesis
   * - R11
     - A sweep drop and a push on one channel in one cycle made port 1 read the word that port 0 was writing. IHP
       returns the old word and the sky130 result is undefined, which breaks the word-for-word comparison of the two
       netlists.
     - minor
     - Such a read is never requested. A bypass supplies the word.
     - RTL assertion on a same-address read
   * - R12
     - A dropped trigger flagged the next trailer sent, which belongs to the oldest queued event, up to eight events
       before the gap.
     - minor
     - The LOST flag goes with the next trigger accepted into the FIFO.
     - ``+test=overflow``
   * - R13
     - The 12-bit width and 13-bit relative time fields could not hold larger MAX_WIDTH and WIDTH values.
     - minor
     - MAX_WIDTH saturates at 4095 and WIDTH at 8191.
     - ``+test=registers``
   * - R14
     - An event_overhead_cycles goal of 2 equals N + 2 only when header and trailer are both counted. The sign-off
       utilization counts the whole core, keep-out included.
     - minor
     - Both definitions are fixed. The project's own script measures utilization over the core less the keep-out.
     - ``+test=workload``, floorplan check script
   * - S1
     - Background freeing deleted the hits of queued triggers. With LATENCY 2000, WIDTH 1000, MAX_WIDTH 1000,
       GUARD 800 and ``out_ready`` low for 200 cycles, the window was freed before it was scanned. With WIDTH above
       LATENCY the start of the window was freed even without a hold.
     - serious
     - A hit is freed only when it is older than the floor F, the window start of the oldest trigger not yet fully sent.
     - ``+test=window``
   * - S2
     - Edges stamped before a time reset still sat in the derandomizers or came late from the front ends. Under the
       new time base such a hit lay in the future and stopped all scans of its channel for up to 400 us.
     - serious
     - For GUARD units after a time reset, the engines drop edges stamped outside [reset value, ``now``].
     - ``+test=time_reset``
   * - S3
     - Event banks of 16 words lost most hits, and whole channels, in a legal window. WIDTH 8191 at full rate gives
       about 16 hits a channel and 256 a lane.
     - serious
     - The scan keeps the first slot and count of each channel, and the packer streams the hits from the hit
       buffers, so every hit in a window is sent.
     - ``+test=window``
   * - S4
     - A trigger queued at a time reset still waited for its signed start test against the old window end, and
       blocked all later triggers for up to 400 us.
     - serious
     - A trigger marked by a time reset or aged skips the start test and is sent at once, in order, as a header and a
       flagged trailer.
     - ``+test=time_reset``
   * - S5
     - A register-port reset during a write cleared the address and data flops at different times while the
       synchronized request was still high, so the core could write another register.
     - serious
     - The write, address and data flops have no reset and are loaded only with a new request.
     - ``+test=reset_reg``, ``+test=reset_both``
   * - A1
     - The packer now reads the hits through the hit buffers' read port, which the scanners share. If a scanner held
       the port, an event would pause between words and take more than N + 2 cycles.
     - serious
     - The packer takes the port ahead of the scanners and starts its reads before the header, so no cycle is lost.
       The scanners use the cycles left, which can lengthen the gap between events but not an event.
     - ``+test=workload`` (event_overhead_cycles)
   * - A2
     - Found by the testbench's probes, not by reading. With every port at full rate and a trigger every 100 to 250
       cycles at WIDTH 1024, events left more slowly than triggers came. The oldest pending trigger held the floor F,
       the hit rings filled, and HIT_DROPS reached about 0x200 in each lane.
     - serious
     - None in the RTL. Once a trigger waits behind the event being sent, no background pass frees hits and the floor
       stays at that event's window, so each scan frees the older hits and passes over those up to its own window. A
       scan then takes about 100 cycles a lane whatever the queue depth, and the next header comes about 176 cycles
       after the last, slower than the triggers. The specification rates the block at one trigger every 200 cycles at
       WIDTH 512 and every 460 cycles at WIDTH 1024 with every port at full rate, and specifies the drops above that.
     - ``+test=overflow`` (ends with ``+test=overload``, FIGURE overload_hit_drops), ``+test=workload``

Weaknesses that no run shows are listed here too. Raising LATENCY, or lowering MAX_WIDTH or GUARD, while triggers are
queued can cost hits, so the specification allows those writes only with triggers disabled and no event pending.

DROPPED flag
============

The plan for the DROPPED trailer flag of release 1.2 was read in the same way (E1 to E5). The acceptance test against
the last drop time, the ageing of that record against the 2^20 wrap, LATENCY below WIDTH, a full trigger FIFO with
LOST, a core reset and the path from the lanes to the trigger FIFO held in the cases worked. The ``+test=`` names in
these rows were runs of release 1.2's patched testbench, which is the project's testbench from release 2.0 on, and
each drop case named with them compares DROPPED with the rule for its forced drops. The ECO layout and its
configuration named in E2 and E3 belong to release 1.2 and stand in its commit, edfb8e4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The plan had the model predict DROPPED exactly. The model leaves the engines' lag (up to DERAND_DEPTH + 8
       cycles) and the background freeing open, so whether a hit near a full ring is dropped is not decided. On the
       overload run (WIDTH 1024, a trigger every 100 to 250 cycles) the first possible drop sets or clears the flag of
       six queued events, and the model cannot tell which is right. A testbench that accepts either value lets a
       mutant with the record's valid bit stuck at 1 survive, and the sustained workload drops no hit, so it never
       sets bit 27.
     - serious
     - The testbench checks bounds. DROPPED is required where a hit that was certainly dropped lies in the window,
       forbidden where no drop could arrive between ws and the trailer, and free otherwise. The exact value is held by
       the word-for-word comparison of the IHP and sky130 netlists on an overload run and by a directed test with one
       forced drop.
     - The DROPPED bounds in every run, ``+test=overflow`` (its drop_window case, one forced drop, and the
       overload run), ``+test=overload`` compared between the IHP and sky130 netlists (in release 1.2 by the ECO
       build's own comparison, from release 2.0 by ``make ihp-compare``)
   * - E2
     - About 32 new flip-flops in the north region joined to the nearest ``clk_core`` leaf add about 0.15 pF to a
       clkbuf_16 leaf sized for 0.121 pF at 0.21 ns. The worst clock pin at tt already has 146 ps of slew against
       150 ps, so the leaf fails the slew limit. Its slower clock moves the hold of its registers at ff by 0.086 ns.
     - serious
     - The new flip-flops get a clock buffer of their own, fed from a branch that the clock report shows has headroom.
     - ``make clock-slew`` at every corner and mode, hold at ff and skew from the clock report, on release 1.2's ECO
       layout (run 033)
   * - E3
     - The ECO's sign-off configuration as planned fails. A placement keep fails on the removed gates, a clock-tree
       keep fails on the new sinks, and equivalence against the release's synthesis netlist fails at
       ``out_data[27]`` and the new registers.
     - serious
     - The configuration keeps ports, pins, pin order, outline and placement, with exceptions that name exactly the
       removed gates and the fillers taken. The clock tree is judged by the slew, skew and hold checks. The ECO's
       synthesis netlist is the sky130 netlist of the patched sources.
     - Sign-off of release 1.2's ECO configuration, its frozen, equiv and rtl checks (run 033)
   * - E4
     - A drop arriving in the cycle in which one trigger moved to the packer and the next left the FIFO was lost for
       both, because both copies loaded their old flags. No hit of a window is missed, since such drops arrive a cycle
       before the scan starts, but the flag broke its own rule.
     - minor
     - A trigger that moves between stages takes an arriving drop with it, as it takes a time reset.
     - ``+test=backpressure`` (its drop_handoff case)
   * - E5
     - The rule named the cycle of the drop, while the logic used its arrival two register stages later, so the two
       disagreed at LATENCY 0. A drop pulse in the time-reset cycle arrived after the record had been cleared and
       flagged triggers for up to LATENCY/16 cycles after the rings had been emptied.
     - minor
     - The rule is stated at the arrival cycle, and a time reset clears both register stages.
     - ``+test=window`` (its drop_accept case at LATENCY 0), ``+test=time_reset`` (its drop_time_reset case)

Release 2.0
===========

The plan for release 2.0, the next base layout with spare cells, was read against the requirements for limits,
errors and mode changes and against the budgets (F1 to F3). The folding of the DROPPED change into the sources, the
spare groups' ties and the decap fill raised no fault. One claim was not upheld, that the kept tree misses a 150 ps
clock slew limit at ss. The 150 ps limit is sign-off's at the typical corner, where the tree gave 146 ps, and the
constraints hold clock paths to 0.25 ns at every corner, where it gave 0.231 ns at ss, so the tree meets both.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A metal-only change can neither add nor resize a clock buffer. A spare group whose nearest branch is already
       near 0.25 ns at ss, or 150 ps at tt, cannot take the clkbuf_8 input and its wire, so its spare flip-flops
       could never be clocked.
     - serious
     - The clock reach check names, for each group, a ``clk_core`` branch within 200 um that stays inside both limits
       with one more clkbuf_8 input at the end of 200 um of wire, and fails on a group without one. After the first
       global placement a group with too few ``clk_core`` sinks nearby moves toward them. Once the tree is built, a
       group still without a branch moves beside the nearest branch that serves another group, and the check runs
       again. The plan moved such groups before the tree was built. In release 2.0 six groups moved after it, which
       leaves the tree as built, since the spares are on no clock net.
     - Spare clock reach table (``make spare-clock``) at ss and tt, in the route step and on the final layout, runs
       036 and 038 (93 of 93 groups)
   * - F2
     - ``scan_en`` drives scan selects in both clocks, and about 80 ``clk_reg`` flops form their own chain. An input
       delay against ``clk_core`` alone leaves every ``clk_reg`` scan select untimed, and the crossing check sees an
       input of ``clk_core`` reaching ``clk_reg`` flops. Declaring the shift clocks synchronous instead times every
       functional crossing at 50 ns and fails its hold by the difference in insertion delay.
     - serious
     - ``scan_en`` has an input delay of 40 ns against each shift clock, and each clock's delay is bounded to the
       other clock's scan selects by 50 ns. The clocks stay asynchronous in shift, so the functional crossings keep
       their synchronizer schemes, and the resets' bypass in shift takes one crossing entry. The integration notes
       state that ``scan_en`` changes only while both clocks are low, at least 10 ns before the next rising edge of
       either. ``test_mode`` stays held by case analysis as a static signal.
     - Shift-mode timing at every corner with ``scan_en`` free (setup and hold at every scan select and clock-gate
       test enable in both clocks), crossings in shift mode, run 038
   * - F3
     - Release 1.2's change took 28 flip-flops beside the trigger FIFO. With two per group it would need the flops
       of 14 groups spread over about 420 um and 14 clock taps.
     - minor
     - Groups in the north region, where a functional change is most likely, carry four spare flip-flops that share
       their clkbuf_8.
     - Spare group census in "tdc_evb floorplan and clocking", section "Spare cells" (groups, cells and flops by
       region), run 038 (25 north groups with 100 flops)

Release 2.1
===========

The plan for release 2.1, the STATUS register and the new ID made with the spare cells in the lower metal alone, was
read against the requirements in ordinary operation, at limits, errors and mode changes, and against the budgets, with
release 2.0's RTL for the signals that it names (G1 to G8). These held: the corrected OR for a trigger lost at a full
FIFO, a time reset that discards or cuts an event, aged triggers, ``out_ready`` held low, the hand-offs from the FIFO
to the scan, the packer and the output, an event-count reset, a core reset and counter wrap. The address is stable two
core cycles before the access executes, so the new decode lies inside the 12.5 ns bound of the existing crossing. A
read of 0 with TRIGGER_ENABLE at 0 stays true. The change adds no flip-flop, each new path has at least four gates,
the 25 north groups hold the change's gates several times over (26 were used, in nine groups, run 042), and the
[frozen] keeps of the plan pass with netlist and logic left out.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The bit was defined twice, and the two definitions disagreed. A trigger sampled in cycle c takes effect in
       c+1, is pushed into the FIFO in c+2 and reaches TRIGGERS two cycles after the push, because the counters'
       increments are registered. An OR that used the trigger taking effect read 1 in c+1 and 0 in c+2 on an idle
       block, and the counter formula was non-zero over a later span than the event clause.
     - serious
     - The bit is defined by the push into the trigger FIFO and the trailer's transfer alone. The counters follow
       two cycles later, which the specification gives. The trigger term is the push, never the command decode, which
       also sees triggers that TRIGGER_ENABLE at 0 ignores.
     - The RTL assertion against a shadow count in every run. In ``+test=registers``, STATUS read in the push cycle
       and the cycle before, in the trailer's cycle and the cycle after, and TRIGGERS and EVENTS read in the last
       cycle before they count and the first in which they do (run 040)
   * - G2
     - "A scan context busy" read as the lane scanners' channel contexts. With TRIGGER_ENABLE at 0, every event sent
       and hits arriving at full rate, the background passes keep a context active nearly every cycle, so STATUS
       stayed 1 and software waiting for 0 never went on. A trigger scanned over empty rings enters no context, so
       STATUS read 0 while it sat in the scan stage.
     - serious
     - The OR names its registers: the push into the FIFO, the FIFO's count not zero, the matcher's ``scan_valid``,
       the packer's ``busy`` and its words not yet transferred. Lane contexts and background passes are left out.
     - ``+test=registers``: STATUS with TRIGGER_ENABLE at 0 and every port at full rate (0 after the drain), and read
       in each cycle around the push, the start condition and the trailer of a lone trigger scanned over empty rings
       (run 040)
   * - G3
     - The planned checks could not catch a wrong cycle. With the FIFO push or ``scan_valid`` dropped from the OR,
       every check passed. The bounds check accepts 0 when any cycle of the tens between request and acknowledge is
       idle, the directed cases sit in long states that other terms cover, and equivalence only ties the netlist to
       the patched RTL.
     - serious
     - The RTL patch adds an assertion that compares the bit in every cycle with a shadow count of pushes less
       trailer transfers. Reads are placed to execute in one chosen cycle, through a scan over empty rings, a
       TIME_RESET-marked trigger and an event cut with its words gone, and the mutants that drop each term must be
       caught.
     - Every run of the patched bench; ``make status-mutants``, 19 hand mutants caught, and ``make
       status-mutants-case`` with three rewrites that change no output (run 040)
   * - G4
     - The ECO recipe destroys and reroutes every net whose pins change. A tapped net such as ``scan_valid``, which
       feeds all four lane scanners across the north region, likely has via3 and met4 in its release 2.0 route.
       Rerouted on met1 to met3 it fails the frozen layers, and the fallback would give up the upper masks without
       need.
     - serious
     - Every existing wire is held, tapped nets included. A tapped net gains a branch from a pin or a met1 to met3
       segment, and only the new nets between the spares and the spares' former tie connections are routed.
     - Sign-off of the change's configuration with via3, met4, via4 and met5 frozen (run 042), and the mask list from
       the GDS XOR (run 041)
   * - G5
     - Each spare output that the change uses was open and has no contact, so the change needs new mcon. Holding the
       wafers before metal was wrong.
     - minor
     - Wafers are held after li1, and mcon is among the changed masks.
     - Mask list of the change (run 041)
   * - G6
     - No diode can be added in a metal-only change, and release 1.2's change needed diodes.
     - minor
     - No diode is inserted. Antennas are mended by layer changes within met1 to met3.
     - Antenna check of the change's sign-off (run 042)
   * - G7
     - Release 1.2's cone script stops at the first spare flip-flop of the release 2.0 netlist, which the synthesized
       netlist does not hold.
     - minor
     - The cone search skips ``spare_*``.
     - The change's cone report (run 041)
   * - G8
     - Tapping ``out_valid`` loads the output port's net, which has a 5.0 ns budget.
     - minor
     - The packer's words are taken from ``reserve`` not zero, which counts ``out_valid``'s word, so the port's net
       gains no load. ``out_valid`` through a spare buffer gives the same bit, and the mutant check reports that
       rewrite as changing no output.
     - Output port timing of the change's sign-off (run 042), ``make status-mutants-case`` (run 040)

Release 3.0
===========

The plan for release 3.0, clock gating in the RTL, gate clones as leaves, the clock pin at the trunk and a tree that
follows the floorplan, was read against the requirements in ordinary operation, at limits and mode changes, and
against the budgets, with the figures of release 2.1's tree, gates and floorplan (H1 to H3). These held: the power
target (18.12 mW less 15% is 15.40 mW), the flop counts of the gated groups, and the root-to-trunk net from a
south-edge pin (about 700 um against a ``clkbuf_16``'s reach of 730 um).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - An H of equal wire over the whole die cannot be built in five branch levels. From the trunk at (1,497, 698) um
       the arms to the north quadrants' centres are about 1,454 um and the south arms need 475 um of snake to match,
       so the first level needs three nets, the quadrant and sub-quadrant levels three more, and the sinks under each
       end of the middle channel a fourth. Every path then takes ten stages, about 3.8 ns.
     - serious
     - The upper levels follow the floorplan and each driver's reach: the trunk along the middle channel, ribs north
       and south through the macro channels, taps driving regions that one net covers, and the tree builder below
       each tap. The stage count to the farthest sink is derived in "tdc_evb floorplan and clocking", section
       "Tree derivation": nine stages to most sinks once the RTL is gated, where the plan's eight held before.
     - Stage derivation in "tdc_evb floorplan and clocking", section "Tree derivation"; clock reports of the placed
       and routed trees (runs 045, 047 and 049) and of the clean sign-offs (runs 046, 048 and 050)
   * - H2
     - The new ID 0x7DC0_0003 was read as failing the locked testbench. The testbench checks every read against
       the model's register values, and the model is not locked, so the testbench follows the model's ID. The plan's
       line that the function is release 2.1's exactly did contradict the new value.
     - serious as reported, refuted in part
     - The function is release 2.1's but for the ID value, which the locked testbench takes from the model. The
       model, specification, interface and the four-state check's expected ID change together.
     - The twelve runs of the locked testbench on the RTL and the IHP netlist (run 044), the four-state check with
       the new ID (runs 046, 048 and 050)
   * - H3
     - A gate clone's load counts the leaf wire. Eleven registers with about 13 um of wire each and their pins load
       an ``sdlclkp_4`` with 40 to 48 fF, over its load at the 0.21 ns aim, so the clone's slew passes 0.25 ns at ss
       and 150 ps at tt.
     - minor
     - The registers a clone may drive come from the kit's ``sdlclkp`` tables at ss and tt with pin and leaf wire,
       and that figure sets the split.
     - The clone table in "tdc_evb floorplan and clocking", section "Tree derivation"; the clock slew check at every
       corner and mode on the final layouts (runs 046, 048, 049 and 050)

Release 3.1
===========

Release 3.0 lost hits without a flag, or broke the event framing, in four cases of legal input, each given as a
stimulus cycle by cycle and traced to its cause in the RTL (J1 to J4). Each fix was checked with a testbench step that
fails on release 3.0's sources and passes on release 3.1's.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J1
     - Two triggers on consecutive cycles. The trigger FIFO shows a push one cycle late, so in the cycle after the
       first push the floor took the second window's start, and the background passes freed the first window's hits
       below it. The first event lacked them without a flag.
     - serious
     - The floor holds in the cycle after a push unless the packer, the scan stage or the FIFO gives an older
       value. The other hand-overs of the floor show the next owner in the following cycle.
     - ``+test=window``
   * - J2
     - A trailing edge behind a hold. The sweep moved on in the replay cycle of each hold step and dropped a leading
       edge whose trailing edge still waited, and the start test assumed that a word leaves the derandomizer within
       DERAND_DEPTH cycles, which a hold breaks. A hit within the documented lateness was lost.
     - serious
     - The sweep waits through every cycle of a hold. Each lane counts its waiting cycles as the hold lag LAG, and
       the sweep and the start test add 16 x LAG to MAX_WIDTH + GUARD (specification, "Pairing engine" and "Trigger
       matcher"). The GUARD rule stays as it was.
     - ``+test=edges``
   * - J3
     - A write to TIME_RESET_VALUE during a GUARD period. The filter compared each edge with the register as it
       stood, so a value newer than the edges that followed dropped all of them.
     - serious
     - The filter keeps the value that the time reset loaded into ``now``.
     - ``+test=time_reset`` (both seeds)
   * - J4
     - A new event starting in the cycle of the previous trailer's push. Two words were reserved where the credit
       test allowed for one, so with four words waiting the next header went into the full output buffer over a
       waiting hit, and was read out twice.
     - serious
     - A start in that cycle needs room for both words. Two assertions bound the buffer count by its size and
       refuse a push into a full buffer.
     - ``+test=backpressure``
