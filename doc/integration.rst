Integration of ldpc_engine
==========================

The modem top carries four ``ldpc_engine`` blocks. Each is a flat ASAP7 macro of
335.016 x 279.180 um that decodes the code blocks of one PDSCH transport block at a time from
the HARQ combining buffer's soft bits and returns hard decisions to that buffer. The slot
timer announces each transport block with its deadline, and the power controller sets each
engine's clock and rail from the setting the engine reports. These notes give what the top
must provide and program. Ports, registers and stream formats are defined in the interface
description, and the outline, pin places and grid in the floorplan note.

Figures marked as estimates rest on the kit's SRAM models, which exist only at the typical
corner (0.7 V, 25 C), or on the macro power that the specification assumes (8 mW per 256x256
and 5 mW per 2048x39 macro). The figures are those of release 1.1's layout, run r16, whose
``make signoff`` and release run gave SIGNOFF PASS (sign-off s24 and s25).

Four engines
------------

The four engines share nothing. Each has its own ``clk`` and ``cfg_clk``, its own resets,
register port, descriptors and ``tmr_tick``, its own soft-bit and hard-decision streams, its
own power setting and scan chains, and its own copy of the shift table. No signal passes
between engines, and none waits for another. They meet only in the supply grid, which must
carry all four at full load. Where engines share a rail, the rail follows the highest setting
among them, and each engine's CYCLE_TIME registers describe its own clock.

Placement
~~~~~~~~~

Every signal pin is on the south, west or north edge. The east edge has none.

.. list-table::
   :header-rows: 1
   :widths: 12 50 8 30

   * - Edge
     - Pins (layer, span from the edge's south or west end)
     - Count
     - Faces
   * - South
     - ``sb_`` and ``hd_`` in the HARQ buffer's pin order, M5, 117.6 to 217.4 um
     - 298
     - HARQ combining buffer
   * - West
     - ``pwr_`` lowest, then ``tmr_``, then ``cfg_clk``, ``cfg_rst_n`` and the other ``cfg_``
       pins, M4, 16.2 to 102.9 um
     - 130
     - power controller, slot timer, register-port host
   * - North
     - ``clk`` at the middle, ``rst_n``, ``scan_en``, and a ``scan_in``/``scan_out`` pair
       above each eighth of the width, M5
     - 19
     - clock and reset distribution, test controller
   * - East
     - none
     - 0
     - \-

We place the four engines in one row along the HARQ buffer, each in R0, so that every south
edge faces the buffer with the slices in the order of the pin-order file. The supply straps
on M8 and M9 must land on the modem grid's tracks (see Power), so each engine's origin lies
on a multiple of 21.6 um. The smallest origin pitch is then 16 x 21.6 = 345.6 um, which
leaves a channel of 345.6 - 335.016 = 10.584 um between one engine's east edge and the next
one's west edge. That channel carries the engine's 130 west-edge wires, so the slot timer,
the power controller and the register-port host sit at the row's west end or feed the
channels from the south or north. A wider channel goes in steps of 21.6 um.

An engine may be mirrored (MY) only if the HARQ buffer can present that engine's slices in
the reverse order, because mirroring reverses the south edge's pin order. A mirrored pair
then shares one channel between its two west edges. The width, 335.016 um, is 0.216 um more
than 15.5 pitches, so a mirrored copy at a multiple of 21.6 um has its straps 0.216 um off the
grid, and its origin goes to 21.6n - 0.216 um instead. Two facing west edges then leave 10.8 um + 21.6k um
between them. MX and R180 turn the streams to the north and are not planned.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Clock
     - Period
     - Source and relation
   * - ``clk``
     - 941 ps (1.0625 GHz) at four groups, longer at lower settings
     - Power controller, one clock per engine
   * - ``cfg_clk``
     - 4 ns (250 MHz)
     - Register-port host, asynchronous to ``clk``
   * - both, scan shift
     - 5 ns (200 MHz)
     - One test clock drives both pins, with ``scan_en`` high

Core clock
~~~~~~~~~~

``clk`` enters at the middle of the north edge and drives one tree of about 21,000 registers
and the ten SRAM clock pins. The insertion delay from the pin to the registers is in the
Liberty models, as the earliest and latest arrival (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``). The figures are release 1.1's, run r16.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Corner
     - Insertion from the ``clk`` pin (Liberty models)
     - Measured at the registers (own check, extracted parasitics, 5% derate)
   * - SS
     - 419.6 ps earliest, 492.1 ps latest
     - 517.6 to 575.3 ps over 21,026 registers (mean 545.1 ps), 524.5 to 557.3 ps at the SRAM
       clock pins (estimate)
   * - FF
     - 253.0 ps earliest, 311.5 ps latest
     - 299.5 to 351.6 ps (mean 319.8 ps), 303.7 to 347.4 ps at the SRAM clock pins (estimate)

The spread inside the block is specified at 80 ps, because the freeze broadcast has no room
for more. Run r16 measured 57.7 ps at SS and 52.1 ps at FF (own check). The models' figures
come from OpenSTA without the derate; with it, the earliest and latest arrivals are 398.6 and
516.7 ps at SS and 240.3 and 327.1 ps at FF. The arrivals also moved by more than 100 ps
between the tree stage (placement estimate) and the extracted final database in run f7, so the
top balances against the final views only.

The clock network of release 1.1 (run r16) has 6,406 cells: 2,881 clock gates and gate copies
(924.1 um2), 2,925 delay stages (214.8 um2) and 600 tree buffers (111.5 um2). With the
switching of the clock nets they drive, they take 19.2 mW of the block's 64.5 mW of
standard-cell power at full load and 0.70 of 1.18 mW idle (TT, bench workload, extracted
parasitics, own check). The clock pins' own power is counted with the registers.

The port budgets in the block's constraints count from the mean arrival at the engine's
registers, not from the ``clk`` pin. The top therefore drives each engine's ``clk`` pin
earlier than the neighbouring registers (HARQ buffer, slot timer, power controller) by the
engine's insertion delay, so that both sides of every port see one edge. OpenROAD's tree
builder reads the insertion delay from the model for this, unless it is run with
``-no_insertion_delay``. The setup and hold arcs of the models contain each port register's
own arrival, so timing at the top with the models accounts for the spread at the ports.

Two limits of the models matter at the top. They carry one clock-to-output arc per output,
the latest, which the top's timer also reads for hold. They are written without the block's
5% derate. ``make compare-liberty`` tables both against OpenSTA on the same database (see
Hand-off views). On the floorplan database, which has no clock tree yet, the early arrival
at the outputs was up to 174 ps below the model at SS, and the derate moved the port arcs by
up to 40 ps. Hold at the engine's outputs must therefore be checked with the table's
``output_early`` figures or with flat timing, and the derate column is a margin for the top.

Every ``sb_``, ``hd_``, ``tmr_``, ``pwr_`` and ``scan_`` port is timed against the engine's
own ``clk``, so the neighbouring register must be clocked by that clock or its phase at the
boundary. A neighbour in another domain, such as the slot timer's time base or a HARQ buffer
on its own clock, needs its crossing on the top's side. ``clk`` must change glitch-free. Its
period is never shorter than 941 ps, and neither phase is shorter than half of that.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Ports
     - Clock
     - Budget at the pin
   * - ``sb_data``, ``sb_valid``, ``sb_first``, ``sb_tag``
     - ``clk``
     - 420 ps input delay
   * - ``sb_ready``
     - ``clk``
     - 400 ps output delay
   * - ``hd_data``, ``hd_valid``, ``hd_last``
     - ``clk``
     - 470 ps output delay
   * - ``hd_ready``
     - ``clk``
     - 450 ps input delay
   * - ``tmr_``
     - ``clk``
     - 510 ps input delay
   * - ``pwr_``
     - ``clk``
     - 500 ps output delay
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period, input and output
   * - ``cfg_``
     - ``cfg_clk``
     - 2.0 ns input and output delay

Timing is signed off at 941 ps at the slow corner (0.63 V, 100 C, 5% OCV), with hold at the
slow and fast (0.77 V, 0 C) corners. A setting that lowers the rail below the slow corner's
voltage is outside the delivered views and must be timed by the modem before it is used.

The block's hold margin inside is small: +5.0 ps at FF and +30.0 ps at SS in sign-off s24 on
run r16. Flat timing of a top with its blocks has been seen to read hold inside a block 4 to
6 ps worse than the block alone, so the top should time the engines flat (both netlists, the
block's SPEF for each copy) at FF before tape-out, and not rely on the models alone for hold.

Register-port clock
~~~~~~~~~~~~~~~~~~~

``cfg_clk`` enters on the west edge at 51.9 um, beside the register port, and drives a small
tree of its own for the port's 83 registers. Its insertion delay is in the models as for
``clk`` and is to be measured on the signed-off database. The top balances it only against
the host's register-port logic, because the only crossing inside the block is the register
port's four-phase handshake between ``cfg_clk`` and ``clk``. The host holds ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` stable while ``cfg_req`` is high, since the block samples them
without synchronizers once the request has passed its own.

Scan shift
~~~~~~~~~~

In shift mode one test clock at 200 MHz drives both ``clk`` and ``cfg_clk``, ``scan_en`` is
high and every clock gate is held open. The eight chains run from ``scan_in[i]`` to
``scan_out[i]`` on the north edge, 2,638 or 2,639 flops each (run r16), and each chain inverts
because the scan flops have only an inverted output. Chain 0 passes from the port clock's
flops to the core clock's through one lockup latch, which is open while ``cfg_clk`` is low.
The two clock pins are one clock in this mode, so the top brings both from the test clock
root and balances them with each engine's insertion delays from the models. The latch
keeps the shift correct as long as the two arrivals differ by well under half the shift
period.

Power
-----

M8 and M9 carry the modem grid, and the block's straps on them are its supply pins. Each
strap is 1.6 um wide and runs across the whole block, so it reaches the outline at both ends,
where the top's straps join it. The abstract blocks M1 to M9 over the whole outline, so the
top routes nothing across the block and joins its grid only at these pins.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - Layer
     - Direction
     - ``VDD`` straps
     - ``VSS`` straps
   * - M9
     - vertical
     - 16, at x = 5.4 + k x 21.6 um
     - 15, at x = 16.2 + k x 21.6 um
   * - M8
     - horizontal
     - 13, at y = 5.4 + k x 21.6 um
     - 13, at y = 16.2 + k x 21.6 um

Coordinates count from the block's origin, and the pitch of 21.6 um per net is the modem
grid's, so the block sits at a multiple of 21.6 um in R0. Below the pins the block has M7
straps of 0.544 um under the M9 ones, M6 and M5 straps at 10.8 um per net, and M1 and M2 rails
on every row. The SRAMs' own M4 supply stripes are reached from the M5 straps that cross them.

The block is analysed as fed by the modem at every second crossing of a net's own M8 and M9
straps, that is every 43.2 um in x and y. These are 56 points per net on M9, the first for
``VDD`` at (5.4, 5.4) um and for ``VSS`` at (16.2, 16.2) um, and they are listed in the power
table of the sign-off configuration. The top must feed each engine at least at these points.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Static drop inside the block, from the feed points
     - 2.07% at worst (14.5 mV), against 3% per rail (sign-off s24 on run r16; estimate, with
       the specification's macro power)
   * - Power of one engine, TT, bench workload
     - 131.2 mW as the drop analysis reads it, 84.6 mW of it the assumed SRAM power (estimate,
       sign-off s24 on run r16)
   * - Standard-cell power, TT, four groups
     - 64.5 mW at full load and 1.2 mW idle, with the engine clock stopped while idle
       (extracted parasitics, own check on run r16)
   * - Four engines at full load
     - 525 mW at TT (estimate, four times the figure above)

The drops of the two levels add. The top must hold its own drop to the feed points within the
modem's total less the block's 3%, with all four engines at full load.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port, and each acts on its
own domain alone. Both are asynchronous inputs, active low, and each passes through a two-flop
synchronizer of its own domain, from which every register of that domain resets
synchronously. A reset takes effect two edges after it falls and is released two edges after
it rises, so its clock must run for at least two edges while it is low. The top may assert
and release either reset at any time without a synchronizer of its own. No port takes a
transfer while the logic behind it is in reset.

At power-up we expect this order:

1. Both clocks run, and both resets are held low for at least two edges of each clock.
   ``rst_n`` must stay low until ``cfg_rst_n`` has been low for three ``cfg_clk`` edges and
   ``clk`` has then run three more edges, because the register port's request level powers
   up unknown. The port clears it at the third edge, and the core needs two more ``clk``
   edges to see it low. A core that leaves reset first can carry it out as a write.
2. The resets are released, in either order. A register access raised while the core is in
   reset is not acknowledged until the core leaves reset, and is then carried out on the
   reset values.
3. The boot sequence below loads the table and programs the registers.
4. The slot timer is enabled for this engine.

A core reset in operation loses the transport block in progress and any pending descriptor.
``sb_ready``, ``hd_valid`` and ``pwr_busy`` go low and ``pwr_groups`` reads 0. A code block
half sent on ``hd_`` is not finished, so the receiver discards any code block that has no
status beat. The shift table is kept, but every register returns to its reset value (for
example CYCLE_TIME 256 and SWITCH 0). Software must program the registers again before the
next descriptor, because a descriptor taken in the first cycle after reset is calculated with
the reset values.

A register-port reset in operation drops ``cfg_ack``. An access that has already reached the
core completes there without an acknowledge, so the host reads the register back before it
repeats a write. The host lowers ``cfg_req`` while ``cfg_rst_n`` is low, because a request
still high after the reset is taken as a new access. A request raised in the first ``cfg_clk`` cycle after the reset is carried
out once the port has drained the withdrawn one, which delays its acknowledge (interface
description, Register port). Decoding is not affected.

HARQ buffer
-----------

The buffer faces the south edge and drives both streams. It must meet these obligations:

- Each code block is sent in the engine's word order: beat j carries column ``2 + j div D``,
  word ``j mod D``, for 66*D beats (BG1) or 50*D beats (BG2). The buffer combines position by
  position, so it can store each code block in this order.
- ``sb_first`` is high on the first beat of a code block only, and ``sb_tag`` equals the
  transport block's ``tmr_tag`` on every beat.
- The code blocks of a transport block are sent in order and complete, and transport blocks in
  descriptor order. A code block may be restarted from its first beat. The buffer must send
  exactly B code blocks for every descriptor that the engine takes, and never truncate or
  skip one, because the engine would wait for the missing block and take beats of the same
  tag that follow in its place (design review, NF-5).
- A beat moves when ``sb_valid`` and ``sb_ready`` are both high, and the buffer holds its beat
  otherwise. ``sb_ready`` is low in the cycle after the last beat of every code block, so the
  next code block's first beat waits one cycle (design review, NF-4).
- Each code block's beats come at one a cycle from the first cycle in which ``sb_ready`` is
  high for it. A gap, a restart, or beats that the engine discards ahead of the block lengthen
  the load beyond what the slack calculation counts, and the block can then end after its
  deadline without a miss flag (interface description, Slack calculation). Only a fixed
  latency can be absorbed through FIXED.
- The beats of a transport block whose descriptor was dropped may still be sent. The engine
  discards them by their tag, one a cycle, which delays the transport block that follows.
- On ``hd_`` the receiver takes one beat a cycle. Each code block ends with its status beat
  (``hd_last``), which carries the tag and the code-block index, and the receiver checks both.

Slot timer and descriptors
--------------------------

The slot timer sends one strobe on ``tmr_valid`` for each transport block, with the tag, the
code-block count B (1 to 255), the graph, the lifting size and the deadline, all valid in the
strobe cycle. The descriptor rules are:

- ``tmr_deadline`` gives the whole ticks left to the HARQ-ACK deadline. A tick in the strobe
  cycle is not counted by the engine, so the value must already allow for it. A deadline
  beyond 20 bits is sent as the largest value rather than wrapped.
- ``tmr_tick`` is a one-cycle pulse in the engine's ``clk`` domain at each tick of the
  fixed-rate time base. The tick period must be at least two periods of the slowest ``clk``
  setting, and ``clk`` must run while a descriptor is pending (Power controller), because a
  lost tick makes a pending descriptor look later than it is (design review, NF-2).
  A time base on another clock is synchronized on the top's side and turned into this pulse.
- Cross-slot scheduling sends the next descriptor no earlier than the previous deadline. The
  engine holds one pending descriptor, and a further strobe is dropped as an overrun and
  counted.
- Consecutive descriptors carry different tags, and cycling through all 16 is the simplest
  rule. After a core reset an interrupted transport block is not sent again under its tag
  unless the HARQ buffer restarts it from code block 0.
- A strobe during core reset is ignored and leaves no trace. The modem learns of the reset
  from its own reset control and sends the descriptor again or drops the block.

Power controller
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Use
   * - ``pwr_groups[3:0]``
     - Lane groups whose clocks are on. Groups are stepped on from group 0 upward and off from
       the top down, one bit at a time, at least GATE_STEP cycles apart.
   * - ``pwr_target[2:0]``
     - Group count G of the current transport block, from its first group step until stepping
       off ends, and 0 at all other times (interface description, Ports).
   * - ``pwr_busy``
     - A transport block is being prepared, loaded, decoded or unloaded, or its groups are
       being stepped off.
   * - ``pwr_miss``
     - The current transport block was flagged as a miss. It changes with ``pwr_target``.

The controller sets ``clk`` and the rail for ``pwr_target``. When the setting rises, the rail
must reach its new level before the clock speeds up, and when it falls, the clock slows before
the rail drops. The engine has no acknowledge from the controller and does not wait for it, so
the new clock must run at the engine's pin within SWITCH ticks of the change of
``pwr_target``. Every ``pwr_`` output comes from a register of its own, gated only by the
synchronized core reset, so a bit can glitch only at the edge where a core reset takes
effect, and ``pwr_busy`` may be taken from a single sample. If the controller samples ``pwr_`` in another clock domain, it synchronizes each bit
and takes ``pwr_target`` only after two equal samples, because that field can change in more
than one bit at once.

The controller may stop ``clk`` while the engine is idle with nothing pending, which holds
once ``pwr_busy`` and ``tmr_valid`` have both been low for two cycles in a row. A single low
cycle of ``pwr_busy`` is the take of a pending descriptor. ``clk`` must run again before the
next strobe. A register access made while ``clk`` is stopped waits and completes when the
clock runs again. The host may stop ``cfg_clk`` while no access is in flight, that is between
the fall of ``cfg_ack`` and the next rise of ``cfg_req``.

CYCLE_TIME and SWITCH describe the controller's clock plan to the slack calculation. They are
programmed after that plan is fixed, and again after every core reset:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Value
   * - CYCLE_TIME1 to 4
     - ``ceil(256 * clk period at G groups / tick period)``. Rounding up keeps the calculation
       on the safe side, and costs at most 1/CYCLE_TIME4 of the available time at four groups.
       The value must fit 16 bits, so a ``clk`` period may not exceed 256 ticks.
   * - SWITCH
     - The longest time from a change of ``pwr_target`` to the new clock at the engine's pin,
       in ticks and rounded up, plus one tick for the phase of the deadline count. If the
       controller slows the clock while ``pwr_target`` is 0, the start-up of the next
       transport block runs at that idle rate, and SWITCH also includes
       ``U(4) * (idle period - period at four groups)`` in ticks.

The slack calculation reads these registers when it starts, so a change takes effect with the
next transport block.

Boot sequence
-------------

Software loads the shift table through each engine's register port before the first
descriptor, because a table write while the engine is busy is dropped.

1. Read ID (0x00) and check 0x4C445043.
2. Write TABLE_ADDR = 0. For each of the 1,539 boot words, write bits 31:0 to TABLE_LO and
   then bits 38:32 to TABLE_HI, which stores the word and increments TABLE_ADDR. The words
   are those of the interface description's shift table, taken from TS 38.212 Tables 5.3.2-2
   and 5.3.2-3. The 3,079 writes take about 99 us, since an access takes eight ``cfg_clk``
   cycles (32 ns) with the fastest host at the top ``clk`` rate.
3. Optionally read words back by writing TABLE_ADDR and TABLE_READ and reading TABLE_LO and
   TABLE_HI.
4. Read ERRORS and check that it is 0.
5. Program ITER, GATE_STEP, ALLOW, FIXED, START_BG1, START_BG2 and WORK from the cycle model
   in the specification, CYCLE_TIME and SWITCH from the clock plan, and FORCE = 0.

A core reset keeps the table, but a power-down of the block loses it. Words 1539 to 2047
belong to the engine, which writes its reduced table there for each transport block.

Hand-off views
--------------

``make views`` builds the views from the final routed database. None of them is committed, and
the README states the sign-off status of the database they come from.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Routed layout of the block. The SRAMs are empty cells, since the kit has no layout for
       them.
   * - LEF abstract
     - Outline, signal pins with their layers and edges, M8 and M9 supply pins, and
       obstructions on M1 to M9 over the whole outline.
   * - Liberty, SS
     - Timing model at 0.63 V and 100 C, written in a session with the slow libraries only.
       The SRAM arcs rest on the kit's macro model, which exists only at 0.7 V and 25 C, so
       they are estimates.
   * - Liberty, FF
     - Timing model at 0.77 V and 0 C, written in its own session, with the same SRAM
       caveat.
   * - Netlist
     - Final Verilog netlist with the eight scan chains.
   * - SPEF
     - Parasitics extracted from the routed block. The kit has one extraction model, so both
       corners' files hold the same parasitics.
   * - SDC
     - Constraints of the functional and scan-shift modes.
   * - Pin-order file
     - Order of the south-edge pins and the edge of every pin.

Two checks hold the views to the database they come from:

- ``make check-lef`` reads the LEF abstract and the DEF of the final database and checks the
  outline, every pin's name, edge, layer and position, that the supply pins lie on M8 and M9
  only, shape for shape, and that M1 to M7 are blocked over the whole outline.
  ``make check-lef-fails`` shows that it rejects a copy with one pin moved by one track.
- ``make compare-liberty`` times the final database with OpenSTA at SS and at FF, each in a
  session with that corner's libraries and parasitics and the model's constraints, and
  compares the models' setup and hold per input group, clock-to-output per output group and
  clock insertion. The table is ``build/views/liberty_compare.txt``, with and without the
  block's derate, and a section missing on either side fails the target.
  ``make compare-liberty-fails`` shows that it rejects a model without one setup arc.

On run r16's final database ``make check-lef`` passed every item (outline, 449 pins by name
and kind, 447 signal pins by edge, layer and position, both supply nets on M8 and M9, M1 to
M7 blocked), and ``make compare-liberty`` compared 124 figures at SS and FF. Setup, hold and
clock insertion in the models equal OpenSTA's without derate within 0.1 ps. Clock-to-output
differs in two ways:

- A model carries one arc per output, the latest, which the top also reads as the earliest.
  The early arrival in OpenSTA lies up to 154.3 ps below the model at SS and 92.1 ps at FF
  (``pwr_miss``), so the top's hold check against these outputs is that much optimistic; use
  the table's ``output_early`` figures or flat timing for hold at the engine's outputs.
- The late arcs differ from OpenSTA's arrival at 5 fF by -17.9 to +13.5 ps at SS and -9.1 to
  +6.3 ps at FF. OpenSTA's ``write_timing_model`` sets the SDC's port loads and derates aside,
  takes the arrival at the pin with the block's own output wire, and tables the output
  driver's lumped-load delay around it, less that delay at the driver's own wire load. Read at
  the top's load, the model therefore replaces the block's own output wire by the top's load
  instead of adding it. Outputs whose driver carries little wire of its own read long
  (pessimistic); ``hd_valid`` (-17.9 ps at SS, -9.1 ps at FF) and ``sb_ready`` (-11.3 ps and
  -6.0 ps) read short, so the top adds 18 ps to those late arcs at SS and 10 ps at FF. A port
  buffer at each pin would remove the difference; the flow does not place one there.

With the block's 5% derate, OpenSTA reads the clock insertion at 398.6 to 516.7 ps at SS and
240.3 to 327.1 ps at FF, and setup and hold at the stream and timer inputs up to 37.1 ps worse
than the models at SS (``sb_valid`` setup) and 21.5 ps at FF (``sb_first`` setup); the top
times the engines with that derate or flat. ``make check-lef-fails`` and ``make
compare-liberty-fails`` rejected their corrupted copies (one pin moved by 0.048 um; the setup
arc of ``tmr_tick`` removed).
