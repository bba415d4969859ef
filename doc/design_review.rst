Design review
=============

We checked the engine's architecture by working concrete cases through it, first against the
architecture plan and then against the specification and the interface description, which
changed the plan in several places. Each row below gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it.

- Rows DR-1 to DR-12 are faults of the plan found before design work.
- Rows SR-1 to SR-5 are further faults of the plan. The specification answers each of them, and
  the row states whether its fix holds.
- Rows NF-1 to NF-6 are faults in the specification's own fixes. NF-2, NF-3, NF-4 and NF-6
  are fixed in the interface description. NF-1 is measured and accepted, and NF-5 is left to
  the HARQ buffer's obligations, as the rows say.
- Rows EG-1 to EG-3 come from two reviews of the engine clock gate, which stops the clock of
  the calculation, preparation, decode core and SRAMs while the engine is idle. Each review
  read the requirements, the specification and the change, and ran the bench with the changed
  and the ungated top side by side on the same inputs (all 11 runs, 1,394,266 cycles, no port,
  register answer or unload sign differing). The first covered a combinational enable, which
  passed no edge while idle. The second covered the registered enable that replaced it
  because of the gate's setup time, under which 2 to 29 extra idle edges a run pass (after
  each reset and each return to IDLE), and added power-up runs from random states and with
  two-edge resets. The comparison harnesses are not kept in the project. Neither review found
  a functional fault, and the gate moves neither the write-choice window, the freeze nor the
  hazard schedule.
- Rows RP-1 to RP-3 come from a review of the register port's drain after a port reset, the
  core's rule of no access during its reset, ``pwr_busy`` from a register and the tick at the
  take. The review read the requirements, the interface description, the integration notes
  and the change, and drove the register port and register file in harnesses of its own at
  ``clk`` periods from 0.941 to 12 ns against 4 ns, with phases swept, ``clk`` stopped during
  drains and synchronizers that capture a change one edge late (1,960 runs, about 530,000
  accesses, 26,000 of them cut by a port reset). It found no access carried out twice, no
  stale answer taken and no table write during a core reset. The harnesses are not kept in
  the project.

Bench tests are named as in the testbench (workload, groups, small, slack, descriptors,
core_reset, cfg_reset, realign, registers, ticks, rate_change, short_stream). Most runs set
``clk`` to 941 ps. Two take descriptors, core_reset, cfg_reset, registers, ticks and
rate_change in turn with ``clk`` at the one- and two-group rates (3,764 and 1,882 ps), and the
first of them also short_stream.
In rate_change a model of the power controller sets ``clk`` to 4 x 941 ps / G
from ``pwr_target`` and to the run's rate while it is 0. The cycle model is the one in the
reference model, and ``make regress`` decodes all 51 lifting sizes of both graphs.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - BG1 at Z = 16 (D = 1). Layer 1 first reads column 0, whose layer-0 write is still
       pending. A freeze holds layer 0's last edges in the read pipeline, so the write never
       comes and the freeze never ends.
     - serious
     - A hazard plans an empty slot and is tried again in the next cycle, so the pipeline keeps
       moving. A hazard is no longer a cause of the freeze (specification, Bank conflicts,
       hazards and the freeze).
     - small (D = 1 and 2), workload (Z = 384), ``make regress``
   * - DR-2
     - BG1, Z = 384, layer 1: columns 4 and 5 have b = 0 and read one bank. A freeze that
       repeats the first read while the write side writes that bank puts two accesses on one
       single-port macro, so X is captured or the freeze never ends.
     - serious
     - During a freeze every read enable is off and the write has the port. Every SRAM wrapper
       keeps an output hold register with the data of the last read, because the kit's model
       drives X on the read port of a disabled macro. This costs 1,258 flip-flops (4 x 256 and
       6 x 39), against 195 in the plan.
     - workload and groups on the kit's macro model, netlist runs of the bench
   * - DR-3
     - A write's bank is fixed when its word leaves the Q FIFO, three or four stages before
       the write. In the plan each read wait slid the reads against the writes in flight and
       cost two to four stalls, which takes BG1 Z = 384 past 4,750 cycles.
     - serious
     - Empty slots are planned before the write-choice window, so a hazard no longer moves a
       planned read. A freeze still does (NF-1).
     - cycle model against the workload's ``FIGURE iteration_cycles``
   * - DR-4
     - 24 or 28 lanes at G = 4 give S = 2 for P = 32, so BG1 Z = 384 takes 7,584 edge-word
       cycles instead of 5,056 or 4,334. G = 3 is then no faster than G = 2 whenever P > 24.
     - serious
     - The specification fixes 32 lanes (L = 8G). A smaller count would first need lanes that
       take positions as one stream across words.
     - first synthesis run, cell count at 32 lanes in the run table
   * - DR-5
     - G = 1, P = 32: lane 0 serves positions 0, 8, 16 and 24, and position 24's state would
       lie in group 3, whose clock gate is off.
     - serious
     - The position state is a central block outside the group clock gates (specification,
       Decode pipeline).
     - groups at G = 1 to 4 with P = 32 (Z = 384) and P = 26 (Z = 208), bit-exact, and
       ``make regress``
   * - DR-6
     - Core about 300 x 250 um. An APP bank (84 um) and a state macro (166.6 um) need
       250.6 um, so they cannot share an x range. In one row the ten macros take 255 of 300 um.
     - serious
     - The APP banks form one 2 x 2 block around a central channel in the south middle, and
       the state macros two trios in the north-west and north-east. The specification has no
       floorplan section yet, and the coordinates are kept in the floorplan note.
     - floorplan and placement run with the floorplan check (macros, keep-outs, pin sides)
   * - DR-7
     - BG1, Z = 384, B = 3, deadline 12,000 cycles: the miss keeps the engine busy past
       14,500 cycles, and the next descriptor, legal at 12,001, is dropped unseen.
     - serious
     - A one-deep pending register whose deadline counts down (in ticks since SR-1). A further
       strobe is an overrun, which is dropped, flagged and counted. A strobe during core reset
       is ignored (interface description, Descriptors).
     - descriptors, core_reset
   * - DR-8
     - B = 1 and a deadline of C(4, 5) + 150 cycles passed, but calculation and group stepping
       take about 356 cycles, so the block ended late and unflagged. I_min = 0 let G = 1 pass
       with a budget of zero iterations.
     - serious
     - need(G, I) = U(G) + B x C(G, I) with U(G) = START + G x GATE_STEP, and I_min = 0 is
       read as 1. I_max = 0 is read as 1 as well (NF-6).
     - slack (at fit:G and fit:G-1), registers (ITER.min = 0)
   * - DR-9
     - In code order each coset beat needs 12 reads of the HARQ buffer (a BG1 load of about
       9,500 cycles), and the unload a Z-bit corner turn.
     - serious
     - None in the engine. The HARQ buffer combines position by position, so it can store each
       code block in the engine's word order. The interface description defines that order,
       and the integration notes make it an obligation of the buffer.
     - every bench run drives and checks the streams in that order
   * - DR-10
     - BG1, Z = 7: the bank preference put 15 other writes ahead of column 0, about 34%
       slower at D = 1.
     - minor
     - The write side writes an awaited word ahead of the others of its group.
     - small (``LAST_CYCLES`` against the cycle model at D = 1), ``make regress``
   * - DR-11
     - BG1, Z = 384, rows 3 to 4 (19 to 3 edges): row 4's group 1 finishes before either
       finished buffer is free.
     - minor
     - No free finished buffer is a cause of the freeze. It now stops the read side only, and
       the write side frees a buffer (SR-2).
     - workload (rows 3 to 4 at D = 12), small (D = 1), ``make regress``
   * - DR-12
     - A block that first becomes a codeword in iteration 2 stops after iteration 3.
     - minor
     - None. The confirming iteration is accepted, since a syndrome check on the stored LLRs
       would need another pass. The specification states the rule and its cost (Early
       termination), and the model implements the same rule.
     - workload and groups compare every status beat's iteration count with the model
   * - SR-1
     - The deadline was counted in ``clk`` cycles, which the power controller slows. BG1,
       Z = 384, B = 1, I = 8, deadline 70,000 top-rate cycles (65.9 us): G = 2 needs about
       63,600 cycles and is chosen, but at half frequency they last 119.7 us and end 54 us
       late, unflagged.
     - serious
     - The deadline is in ticks of the slot timer's fixed-rate time base, and
       avail(G) = floor((T - SWITCH) x 256 / CYCLE_TIME[G]). With an 8 ns tick (at least two
       periods of the one-group ``clk``) the same case has T = 8,233, and avail(2) = 34,551
       cycles (CYCLE_TIME2 = 61) rejects G = 2, while avail(4) = 67,988 (CYCLE_TIME4 = 31)
       fits. The fix holds only if no tick is lost
       (NF-2) and the tick phase and rounding are covered (NF-3).
     - slack (fit boundary with CYCLE_TIME other than 256 and SWITCH other than 0),
       descriptors (ticks while pending), registers (CYCLE_TIME = 0 read as 1), rate_change
       (CYCLE_TIME from the clock plan, ``clk`` following ``pwr_target``, the block ending
       within its deadline in ticks)
   * - SR-2
     - The plan froze both sides. BG1, Z = 384, rows 3 to 4: row 4's group 1 completes while
       row 3's group 11 and row 4's group 0 hold both finished buffers. The freeze stops the
       write side, which alone could free one, and is decided again every cycle, so nothing
       moves. A full Q FIFO or a state-port conflict blocks in the same way.
     - serious
     - The freeze stops the read side only. The write side is never frozen, has priority on
       every APP and state port, and clears every cause, so no cause persists. The one-cycle
       freeze of the requirements now covers the read side's lane registers and read enables.
       The fix holds, but it moves planned reads against chosen writes (NF-1).
     - workload (rows 3 to 4 at D = 12) and small (D = 1) under the bench watchdog,
       ``make regress``
   * - SR-3
     - BG1, Z = 16 (D = 1, bank = column mod 4). A layer change waits about ten slots for its
       awaited write. Empty slots inserted as reads issue move every planned read against
       the writes already paired with it. The plan excluded only the banks of the reads in
       the same and the previous cycle and had no bank freeze, so a read and a write meet on
       one bank and one access is lost.
     - serious
     - Empty slots are planned before the write-choice window, so planned reads do not move
       after a write has been chosen. A residual conflict freezes the read side while the write
       goes ahead, so no access is lost. The fix holds.
     - small (D = 1 and 2), workload, ``make regress``, on the kit's macro model
   * - SR-4
     - A descriptor dropped as an overrun (tag 7) still has its beats on the stream. The next
       descriptor loads them as its own, and every later transport block is decoded from its
       predecessor's soft bits. A core reset in mid-load has the same effect within a
       block.
     - serious
     - ``sb_first`` and ``sb_tag``. While it waits for a first beat the engine discards every
       beat that is not a first beat with the expected tag, and a matching first beat in
       mid-load restarts the load (interface description, Soft-bit load stream). The overrun
       and reset cases realign. A short stream does not (NF-5), and the one-cycle ready
       overrun loses a first beat (NF-4).
     - realign, descriptors (overrun with the dropped block's beats on the stream),
       core_reset (reset in mid-load)
   * - SR-5
     - One allowance a layer. At S = 1 the state port adds 39 cycles a group iteration for
       BG1 (468 an iteration at Z = 384) and 70 for BG2 (840), and none at S of 2 or more. An
       allowance set for BG1 at S = 1 (about 10 a layer) leaves a BG2 iteration at Z = 384
       about 420 cycles short, so a BG2 block at I = 8 can end 3,360 cycles past its deadline,
       unflagged.
     - serious
     - WORK[graph][S] = sum over layers of max(d x S, ceil(2(13 + d) / 6)) in registers, and
       ALLOW keeps hazards and layer changes only. From the base graphs, WORK is 355, 632,
       948 and 1,264 for BG1 and 267, 394, 591 and 788 for BG2 at S = 1 to 4. BG1 at
       Z = 384 then takes 4,260 + 46 x ALLOW cycles, so the goal of 4,750 leaves ALLOW at
       most 10. The fix holds.
     - cycle model against the workload's figure, groups and small (``LAST_CYCLES`` against
       the model), ``make regress``
   * - NF-1
     - A read-side freeze moves every planned read one cycle against the three or four writes
       already chosen. BG1, Z = 384, row 4 (columns 0, 1 and 26 with b = 8, 1 and 0, bank
       (k + b) mod 4): group 2 reads banks 2, 3 and 2 in cycles t+1 to t+3, against writes of
       group 1 chosen in banks 1, 2 and 1. A state-stream freeze at t+1 moves the reads to t+2
       to t+4, where the bank-2 write meets the bank-2 read and freezes again. The state
       stream causes 468 freezes an iteration, and with the plan's 230 cycles for hazards
       and layer changes 4,490 cycles leave 260 to 4,750. More than one extra freeze in two
       waits misses the goal, unseen by the slack calculation.
     - serious
     - None. The decode-core harness counted the freezes at BG1, Z = 384, four groups, over
       ten iterations: 2,551 bank freezes against 2,003 state-stream freezes, and 4,376 cycles
       an iteration, within 4,750. ALLOW resets to 9, so the cycle model's 4,674 stays above
       what the hardware takes. A fixed pattern of turns on the state port, which would let the
       sequencer plan the state waits as empty slots, stays the remedy if a later change
       pushes the figure up.
     - cycle model with freezes counted by cause against the workload's figure,
       ``make regress``
   * - NF-2
     - ``tmr_tick`` is a one-cycle strobe on ``clk``, so at most one tick is seen a cycle and
       none while the controller stops the clock. With a 1 ns time base and ``clk`` at a
       quarter rate (3.76 ns) for G = 1, a descriptor pending for 40 us sees at most 10,626 of
       40,000 ticks. Its T is then at least 29,374 ticks too high, and it is accepted at a
       setting that ends about 29 us late, unflagged.
     - serious
     - The interface description requires a tick period of at least two periods of the
       slowest ``clk`` setting, so no tick is lost. The power controller scales the clock but
       does not stop it while a descriptor is pending. A time value from the slot timer would
       remove the case altogether.
     - ticks and rate_change, in the runs at 3,764 and 1,882 ps: ticks every 7,528 ps while
       a descriptor is pending, whose T is then placed one tick below and at the G = 1 fit
       boundary, so a tick lost or counted twice changes G, and the transport block must end
       within its deadline in ticks. In rate_change ``clk`` follows ``pwr_target`` while the
       descriptor is pending and while its block runs. Stopping ``clk`` while a descriptor is
       pending is forbidden by the integration notes (Slot timer and descriptors), so no run
       stops it.
   * - NF-3
     - The phase of the first tick is not defined. A strobe seen one cycle before a tick, with
       T equal to the need in ticks and SWITCH at its reset value 0, has T - 1 whole ticks and
       one cycle left, yet fits, and ends up to one tick late, unflagged. A CYCLE_TIME rounded
       down overstates avail by up to 1/CYCLE_TIME.
     - minor
     - CYCLE_TIME is rounded up (interface description, Registers), and SWITCH includes one
       tick for the phase, as the integration notes require.
     - slack at fit:G with a tick in the cycle after the strobe
   * - NF-4
     - ``sb_ready`` may stay high in the cycle after a code block's last beat. A BG1 block of
       tag 3 (B = 1) followed on the stream by tag 4 with ``sb_valid`` held high: tag 4's
       first beat is taken in that cycle and discarded, because it is not the next code block
       of tag 3. The rest of tag 4's first code block is then discarded, and tag 4 arrives
       one code block short (NF-5).
       Keeping the beat, as the rule requires inside a transport block, needs a 256-bit
       holding register on the load path, which the requirements exclude as skid storage.
     - serious
     - ``sb_ready`` is low in the cycle after the last beat of every code block (interface
       description, Soft-bit load stream), and the load port does so.
     - realign and workload with ``sb_valid`` held high across code-block and
       transport-block boundaries
   * - NF-5
     - Nothing ends a transport block whose stream is short. BG1, Z = 384, B = 4, tag 3: a
       core reset during code block 1's load, after which the slot timer sends tag 3 again.
       The engine discards the rest of block 1, loads blocks 2 and 3 as 0 and 1, and waits for
       two more. It takes and discards every beat of the following transport blocks until
       tag 3 returns, then decodes that block as the missing ones. Nothing is flagged. A
       code block truncated by the HARQ buffer does the same.
     - serious
     - Not fixed in the engine. The interface description requires the HARQ buffer to send
       exactly B code blocks for every descriptor taken, and the integration notes forbid
       sending an interrupted transport block again under its tag. Ending a transport block on
       a first beat of the pending descriptor's tag remains the proposed engine fix.
     - short_stream, in the run at 3,764 ps, with B = 2: a transport block one
       code block short waits on the stream, takes and discards another tag's beats, and
       decodes code block 0 of its tag sent again as the missing code block 1, unflagged. A
       core reset during code block 0's load followed by the same tag and the rest of the
       old stream decodes code block 1 as code block 0 and waits. A code block cut short
       waits until a core reset.
   * - NF-6
     - ITER written as 0 (I_min and I_max 0). I_min was read as 1 and then as I_max, which
       is 0 again, so G = 1 fitted with a budget of zero iterations, which the status beat
       (1 to 31 iterations) cannot report.
     - minor
     - I_max = 0 is read as 1 before I_min is limited (interface description, Slack
       calculation). The fix holds.
     - registers (ITER = 0)
   * - EG-1
     - The specification said the gated branch runs from the edge that takes a descriptor. At
       that edge the sequence is still IDLE and the core is out of reset, so the gate is
       closed. The first edge through is the next one, which samples the calculation and
       preparation starts.
     - minor
     - The specification now gives the edges exactly. The RTL was right.
     - bench (all runs) and ``make regress`` on the gated RTL
   * - EG-2
     - A core reset that starts while the engine is idle. The registered enable is loaded from
       the reset, so the reset's first edge is blocked and the gated units reset at its
       second. A pulse that the synchronizer sees on one edge only, shorter than the
       two-edge minimum, reaches no gated unit: after such a pulse at power-up the slack
       calculation stayed busy in a random state. The combinational enable passed that edge.
     - minor
     - None in the RTL, since a legal reset gives the gated units at least one edge. Taking
       the synchronizer's first stage into the enable would use a first stage outside the
       synchronizer. The specification gives the edges.
     - core_reset and descriptors; power-up runs with a two-edge reset in the second review
   * - EG-3
     - Power-up from random register states with a two-edge core reset and the register-port
       reset asserted at the same time. The core leaves reset before the port's
       reset takes effect, the port's request level powers up high, and the core carries out
       a random write (START_BG2 and TABLE_HI in two of 12 seeds, with and without the gate).
     - serious
     - The integration notes now require the core reset to stay low until the register-port
       reset has been low for three ``cfg_clk`` edges and ``clk`` has run three more edges. The
       RTL clears the request at the port's third reset edge.
     - Not covered by a bench run: the bench's power-on reset holds both resets for 12 edges.
   * - RP-1
     - Power-up with the port's request level high and the core reset released as soon as the
       register-port reset had been low for two ``cfg_clk`` edges: the port clears the request
       at its third edge and the core sees that two ``clk`` edges later, so a core out of reset
       carried out a write (FIXED read 0 after reset at 0.941 ns, 13 of 300 random power-ups).
     - moderate
     - The power-up order in the integration notes holds the core reset three ``cfg_clk``
       edges and three more ``clk`` edges (EG-3).
     - Not covered by a bench run, as EG-3.
   * - RP-2
     - A second port reset that falls while a drain is under way, at ``clk`` 12 ns with edges
       that coincide: the new drain waits for the core's report of the earlier one to fall,
       and the next access was acknowledged after 139 ns against a stated 128 ns.
     - minor
     - The interface description's bound adds up to three ``cfg_clk`` plus three ``clk`` cycles
       for this case, and states that it assumes first-edge synchronizer captures.
     - cuts (one reset per cut, its bound); the second reset is not covered by a bench run.
   * - RP-3
     - A host that keeps ``cfg_req`` high through a port reset: after the drain the port takes
       it as a new access, so a cut write that the core had carried out is carried out again.
     - minor
     - The interface description and integration notes require the host to lower ``cfg_req``
       while ``cfg_rst_n`` is low.
     - Not covered by a bench run: the bench follows the rule.
